# CLOCK SPINE
# The root sits in the spine at mid-height and is fed down the spine from the
# north clock pin. From there a trunk of equal branches reaches one tap at the
# clock-pin height of each slice, so every tap sees the same delay. The
# registers of each quarter of the die hang on their tap, and the tree
# builder builds their tree from it.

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
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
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
set block [ord::get_db_block]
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

# Equal branches to the taps
set tap_nets {}
foreach {branch branch_y taps} [list north $north_y [list $y0 $y1] south $south_y [list $y2 $y3]] {
  set node [spine_run $root [list $spine_x $root_y] [list $spine_x $branch_y] $branch $spine_step $spine_cell]
  foreach tap_y $taps {
    set tap [llength $tap_nets]
    lappend tap_nets [spine_run $node [list $spine_x $branch_y] [list $spine_x $tap_y] tap$tap $spine_step $spine_cell]
  }
}

# The registers and clock gates go to the tap nearest in height.
set tap_list [list $y0 $y1 $y2 $y3]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set best 0
  for {set tap 1} {$tap < 4} {incr tap} {
    if {abs($y - [lindex $tap_list $tap]) < abs($y - [lindex $tap_list $best])} {
      set best $tap
    }
  }
  $iterm connect [lindex $tap_nets $best]
}
puts "clock spine: [llength $spine_nets] nets, [llength $sinks] clock pins on four taps"

# The trunk nets take a rule of double width and spacing, and every clock net
# is routed on M5 and above (clock_layers), where the wire has under half the
# resistance of the lower layers that the router chose before.
create_ndr -name clock_spine -width [dict get $clock_spine width] -spacing [dict get $clock_spine spacing]
foreach net $spine_nets {
  assign_ndr -ndr clock_spine -net [$net getName]
}
set spine_taps [lmap net $tap_nets {$net getName}]
