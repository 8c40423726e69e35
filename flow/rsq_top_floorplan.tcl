source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# BLOCKS
set fifos [insts_of_masters $fifo_master]
set slices [insts_of_masters $hard_blocks]
set fifo_groups [macro_groups $fifos $fifo_group_regexp 4]
proc slice_port {inst} {
  global slice_port_regexp
  if {![regexp $slice_port_regexp [plain_name [$inst getName]] -> port]} {
    error "no port number in the slice instance [$inst getName]"
  }
  return $port
}
proc compare_slice_port {first second} {
  return [expr {[slice_port $first] - [slice_port $second]}]
}
set slice_order [lsort -command compare_slice_port $slices]
if {[llength $slice_order] != 4} {
  error "[llength $slice_order] slice instances, 4 planned"
}

# OUTLINE
# The FIFO column sets the height unless the slice stack with its channels
# is taller. The width is the sum of the strips from west to east: input
# registers, FIFO column, header and queue logic, spine, slices and port
# buffers.
set fifo_width [macro_width [lindex $fifos 0]]
set fifo_height [snap_up [macro_height [lindex $fifos 0]] 0.27]
set slice_width [macro_width [lindex $slices 0]]
set slice_height [macro_height [lindex $slices 0]]
set column_height [expr {16 * $fifo_height}]
set stack_height [expr {4 * $slice_height + 3 * $slice_channel}]
# Half a channel above and below the stack keeps the slices' keep-outs in the
# core.
set core_height [snap_up [expr {max($column_height, $stack_height + $slice_channel)}] 0.27]
set core_width [snap_up [expr {$input_strip + $fifo_width + $fifo_logic_strip + $spine_width + $slice_width + $east_strip}] 0.216]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set report [open $out/reports/floorplan.txt w]
puts $report [format "FIFO column                       %9.2f um (16 x %.2f)" $column_height $fifo_height]
puts $report [format "slice stack                       %9.2f um (4 x %.2f and 3 channels of %.2f)" $stack_height $slice_height $slice_channel]
puts $report [format "strips west to east               %.2f + %.2f + %.2f + %.2f + %.2f + %.2f um" \
  $input_strip $fifo_width $fifo_logic_strip $spine_width $slice_width $east_strip]
puts $report [format "core                              %9.2f x %.2f um" $core_width $core_height]
puts $report [format "die                               %9.2f x %.2f um" $die_width $die_height]
close $report

# MACROS
set core [[ord::get_db_block] getCoreArea]
set west [microns [$core xMin]]
set south [microns [$core yMin]]
set east [microns [$core xMax]]
set north [microns [$core yMax]]

# FIFO column, group 0 to the north, pins facing the spine. Their pins are
# on the east edge only, so they stack on the row grid without a channel.
set fifo_x [expr {$west + $input_strip}]
set y [expr {($north + $south + $column_height) / 2}]
set fifo_spans {}
# Each group's span runs from its lowest macro's foot to its highest macro's
# head as placed: the row grid leaves small gaps between the macros.
foreach group [lsort -integer [dict keys $fifo_groups]] {
  set top {}
  foreach inst [dict get $fifo_groups $group] {
    set y [expr {$y - $fifo_height}]
    set y [lindex [place_on_grid $inst $fifo_x $y [dict get $planned_orientations fifo]] 1]
    if {$top eq ""} {
      set top [expr {$y + $fifo_height}]
    }
  }
  lappend fifo_spans $group [list $y $top]
}

# Slices stacked along the east edge, slice 0 to the north.
set slice_x [expr {$east - $east_strip - $slice_width}]
set y [expr {($north + $south + $stack_height) / 2 + $slice_channel}]
set slice_spans {}
foreach inst $slice_order {
  set y [expr {$y - $slice_channel - $slice_height}]
  set y [lindex [place_on_grid $inst $slice_x $y [dict get $planned_orientations slice]] 1]
  lappend slice_spans [list $y [expr {$y + $slice_height}]]
}

# Halos and keep-outs
foreach inst $fifos {
  add_macro_keepout $inst $macro_halo 0.0
}
# The keep-outs stop a little short of half a channel, because place_macro
# puts each slice on the 0.048 um grid and a channel can come out 6 nm short.
foreach inst $slices {
  add_macro_keepout $inst $macro_halo [expr {$slice_channel / 2 - 0.08}]
}
report_macros $out/reports/macros.txt

# PINS
# Each fabric bus enters at its FIFO group's height, each egress bus leaves
# at its slice's height, and the register port, scan, clocks and resets are
# on the north edge.
set die [[ord::get_db_block] getDieArea]
# The pin placer moves each pin to its track, up to about 0.2 um, so the
# pins keep 1 um from each end of their span.
set span_margin 1.0
foreach {group span} $fifo_spans {
  lassign $span from to
  place_pins_along west [ports_in_order [list [lindex $pins_west $group]]] $pin_layer \
    [expr {$from + $span_margin}] [expr {$to - $span_margin}]
}
foreach span $slice_spans group $pins_east {
  lassign $span from to
  place_pins_along east [ports_in_order [list $group]] $pin_layer \
    [expr {$from + $span_margin}] [expr {$to - $span_margin}]
}
# North pins stay west of the slices, where rows for their port buffers run
# under them. The slices take the whole height east of the spine.
set north_pins [spread_scan_pins [ports_in_order $pins_north] [concat {*}[dict values $scan_chains]]]
place_pins_along north $north_pins $north_pin_layer [expr {$west + $input_strip}] [expr {$slice_x - 2 * $macro_halo}]
check_all_pins_placed
