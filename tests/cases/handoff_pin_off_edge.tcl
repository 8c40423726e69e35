# expect: pin stray_input lies on no edge of the die
set block [ord::get_db_block]
set net [odb::dbNet_create $block stray_input]
set bterm [odb::dbBTerm_create $net stray_input]
$bterm setIoType INPUT
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] $x $y [expr {$x + 240}] [expr {$y + 24}]
$bpin setPlacementStatus PLACED
