# CLOCK SPINE

# A spine buffer goes on the free row site nearest its point and is held
# there. Left movable, the legalizer put the tap buffers up to 72 um west of
# the spine, into the header strip, and each slice's trunk grew by as much.
# Tap cells, end caps and other held cells keep their sites.
proc place_on_row {inst x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs($y - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $row $distance]
    }
  }
  set row [lindex $best 0]
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set width [[$inst getMaster] getWidth]
  set held {}
  if {[dict exists $::held_cells $origin_y]} {
    set held [dict get $::held_cells $origin_y]
  }
  set ideal [expr {int(round(($x - $width / 2 - $origin_x) / double($site_width)))}]
  set free 0
  for {set step 0} {$step < 400} {incr step} {
    set column [expr {$ideal + ($step % 2 ? -1 : 1) * (($step + 1) / 2)}]
    set left [expr {$origin_x + $column * $site_width}]
    set right [expr {$left + $width}]
    if {$left < [$box xMin] || $right > [$box xMax]} {
      continue
    }
    set free 1
    foreach span $held {
      if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
    foreach macro $::macro_boxes {
      lassign $macro macro_left macro_bottom macro_right macro_top
      if {$left < $macro_right && $right > $macro_left && $origin_y < $macro_top && $origin_y + [[$inst getMaster] getHeight] > $macro_bottom} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
  }
  if {!$free} {
    error "no free site for [$inst getName] near [microns $x] [microns $y] um"
  }
  dict lappend ::held_cells $origin_y [list $left $right]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $origin_y
  $inst setPlacementStatus FIRM
}

# Buffers evenly along a straight run, the last one at its end point.
proc spine_run {net from to name step cell} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {max(1, int(ceil([microns $length] / $step)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {int($from_x + ($to_x - $from_x) * $stage / double($stages))}]
    set y [expr {int($from_y + ($to_y - $from_y) * $stage / double($stages))}]
    set buffer [odb::dbInst_create $block $master clkbuf_spine_${name}_$stage]
    place_on_row $buffer $x $y
    set output [odb::dbNet_create $block clknet_spine_${name}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend ::spine_nets $output
    set net $output
  }
  return $net
}

set spine_nets {}
set held_cells [dict create]
set macro_boxes {}
foreach inst [block_insts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED}} {
    dict lappend held_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set branch_nets [dict create]
set spine_cell [lvt_cell [dict get $clock_spine buffer]]
set spine_step [dict get $clock_spine step]
set block [ord::get_db_block]

# Spine centre line, between the FIFO strip and the slices
set fifo_east 0
set slice_west 1e12
set tap_heights {}
foreach inst [block_insts] {
  set master [$inst getMaster]
  if {[$master getName] eq $fifo_master} {
    set fifo_east [expr {max($fifo_east, [[$inst getBBox] xMax])}]
  } elseif {[$master isBlock] && [$master getName] in $hard_blocks} {
    set slice_west [expr {min($slice_west, [[$inst getBBox] xMin])}]
    lassign [[$inst findITerm core_clk] getAvgXY] found pin_x pin_y
    if {!$found} {
      error "the clock pin of [$inst getName] has no shape"
    }
    lappend tap_heights $pin_y
  }
}
if {[llength $tap_heights] != 4} {
  error "the clock spine needs four slice clock pins, found [llength $tap_heights]"
}
set spine_x [expr {int(($fifo_east + [dbu $fifo_logic_strip] + $slice_west) / 2)}]
lassign [lsort -integer -decreasing $tap_heights] y0 y1 y2 y3
set north_y [expr {($y0 + $y1) / 2}]
set south_y [expr {($y2 + $y3) / 2}]
set root_y [expr {($north_y + $south_y) / 2}]
puts [format "clock spine at x %.1f um, root at %.1f um, taps at %.1f %.1f %.1f %.1f um" [microns $spine_x] \
  [microns $root_y] [microns $y0] [microns $y1] [microns $y2] [microns $y3]]

# From the pin to the root
set port_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMin]
set net [spine_run $port_net [list $port_x $port_y] [list $port_x $port_y] pin $spine_step $spine_cell]
set net [spine_run $net [list $port_x $port_y] [list $spine_x $port_y] across $spine_step $spine_cell]
set root [spine_run $net [list $spine_x $port_y] [list $spine_x $root_y] down $spine_step $spine_cell]

# Equal branches to the taps. Each tap feeds the slice at its height and
# three branch points: one in the spine, one in the FIFO region west of it,
# in the header strip beside the FIFO column, and one in the input strip at
# the west edge for the fabric port registers. At each point one buffer
# feeds the free registers and another the clock gates. Left on one tree
# from the spine, the fabric input registers hung on leaves up to 116 um
# from it and came 70 ps late, and on the FIFO region's tree 369 of them
# still lay over 40 ps from the port registers' mean.
set core [$block getCoreArea]
set input_x [expr {[$core xMin] + [dbu $input_strip] / 2}]
set input_boundary [expr {[$core xMin] + [dbu $input_strip]}]
set fifo_x [expr {$fifo_east + [dbu $fifo_logic_strip] / 2}]
set fifo_boundary [expr {$fifo_east + [dbu $fifo_logic_strip]}]
set tap_nets {}
set spine_taps {}
set spine_gate_taps {}
foreach {branch branch_y taps} [list north $north_y [list $y0 $y1] south $south_y [list $y2 $y3]] {
  set node [spine_run $root [list $spine_x $root_y] [list $spine_x $branch_y] $branch $spine_step $spine_cell]
  foreach tap_y $taps {
    set tap [llength $tap_nets]
    set tap_net [spine_run $node [list $spine_x $branch_y] [list $spine_x $tap_y] tap$tap $spine_step $spine_cell]
    lappend tap_nets $tap_net
    set west [spine_run $tap_net [list $spine_x $tap_y] [list $fifo_x $tap_y] west$tap $spine_step $spine_cell]
    set edge [spine_run $west [list $fifo_x $tap_y] [list $input_x $tap_y] edge$tap $spine_step $spine_cell]
    foreach {point net x} [list spine $tap_net $spine_x fifo $west $fifo_x ports $edge $input_x] {
      set free [spine_run $net [list $x $tap_y] [list $x $tap_y] ${point}_free$tap $spine_step $spine_cell]
      set gates [spine_run $net [list $x $tap_y] [list $x $tap_y] ${point}_gates$tap $spine_step $spine_cell]
      dict set branch_nets $tap $point free $free
      dict set branch_nets $tap $point gates $gates
      lappend spine_taps [$free getName]
      lappend spine_gate_taps [$gates getName]
    }
  }
}

# The registers and clock gates go to the tap nearest in height, and to the
# branch point of the strip that they lie in.
set tap_list [list $y0 $y1 $y2 $y3]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set best 0
  for {set tap 1} {$tap < 4} {incr tap} {
    if {abs($y - [lindex $tap_list $tap]) < abs($y - [lindex $tap_list $best])} {
      set best $tap
    }
  }
  set point [expr {$x < $input_boundary ? "ports" : ($x < $fifo_boundary ? "fifo" : "spine")}]
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "free"}]
  $iterm connect [dict get $branch_nets $best $point $kind]
}
puts "clock spine: [llength $spine_nets] nets, [llength $sinks] clock pins on four taps"

# The trunk nets take a rule of double width and spacing, and every clock net
# is routed on M5 and above (clock_layers), where the wire has under half the
# resistance of the lower layers that the router chose before.
create_ndr -name clock_spine -width [dict get $clock_spine width] -spacing [dict get $clock_spine spacing]
foreach net $spine_nets {
  assign_ndr -ndr clock_spine -net [$net getName]
}
set spine_tap_nets [lmap net $tap_nets {$net getName}]
