source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# OUTLINE
# Width follows from the synthesized area at the planned utilization, with
# the growth expected from scan flops, taps and repair.
set cell_area 0.0
set macro_area 0.0
foreach inst [block_insts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($macro_area + $cell_growth * $cell_area) / $utilization}]
set core_width [snap_up [expr {$core_area / $core_height}] 0.216]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set report [open $out/reports/floorplan.txt w]
puts $report [format "synthesized cell area             %9.1f um2" $cell_area]
puts $report [format "cell area with %.0f%% growth        %9.1f um2" [expr {100 * ($cell_growth - 1)}] [expr {$cell_growth * $cell_area}]]
puts $report [format "macro area                        %9.1f um2" $macro_area]
puts $report [format "core area at %.0f%%                 %9.1f um2" [expr {100 * $utilization}] $core_area]
puts $report [format "core                              %9.2f x %.2f um" $core_width $core_height]
puts $report [format "die                               %9.2f x %.2f um" $die_width $die_height]
close $report

# MACROS
set core [[ord::get_db_block] getCoreArea]
set west [microns [$core xMin]]
set south [microns [$core yMin]]
set east [microns [$core xMax]]
set north [microns [$core yMax]]

# Pointer macros: one column in the west strip, pins facing the input and
# enqueue logic at the west pins.
set pointers [insts_of_masters $pointer_master]
set pointer_x [expr {$west + $pointer_column_offset}]
set column_height 0.0
foreach inst $pointers {
  set column_height [expr {$column_height + [macro_height $inst] + 2 * $macro_halo}]
}
set y [expr {($south + $north - $column_height) / 2 + $macro_halo}]
foreach inst $pointers {
  set y [lindex [place_on_grid $inst $pointer_x $y [dict get $planned_orientations pointer]] 1]
  set y [expr {$y + [macro_height $inst] + 2 * $macro_halo + 0.27}]
}

# Payload macros: group 0 in the north row, group 1 in the south row, each
# row of two mirrored pairs with the check macro at its east end.
set groups [macro_groups [insts_of_masters $data_master] $payload_group_regexp 4]
set checks [macro_groups [insts_of_masters $check_master] $payload_group_regexp 1]
set row_east [expr {$east - $east_strip}]
foreach group {0 1} {
  set data [dict get $groups $group]
  set check [lindex [dict get $checks $group] 0]
  set check_width [macro_width $check]
  set data_width [macro_width [lindex $data 0]]
  if {$group == 0} {
    set data_y [expr {$north - [macro_height [lindex $data 0]]}]
    set check_y [expr {$north - [macro_height $check]}]
  } else {
    set data_y $south
    set check_y $south
  }
  set x [lindex [place_on_grid $check [expr {$row_east - $check_width}] $check_y [dict get $planned_orientations check]] 0]
  foreach {east_macro west_macro} [lreverse $data] {
    set x [lindex [place_on_grid $east_macro [expr {$x - $back_to_back_gap - $data_width}] $data_y \
      [dict get $planned_orientations group${group}_pin_west]] 0]
    set x [lindex [place_on_grid $west_macro [expr {$x - $pair_channel - $data_width}] $data_y \
      [dict get $planned_orientations group${group}_pin_east]] 0]
  }
  if {$x < $pointer_x + [macro_width [lindex $pointers 0]] + $back_to_back_gap} {
    error "payload row $group reaches the pointer column: widen the core or narrow the strips"
  }
}

# Halos and keep-outs
foreach inst [concat $pointers [dict get $groups 0] [dict get $groups 1] [dict get $checks 0] [dict get $checks 1]] {
  add_macro_keepout $inst $macro_halo $macro_halo
}
report_macros $out/reports/macros.txt

# PINS
set die [[ord::get_db_block] getDieArea]
set from [expr {[microns [$die yMin]] + 2.0}]
set to [expr {[microns [$die yMax]] - 2.0}]
set west_pins [spread_scan_pins [edge_order $pins_west $pins_west_middle] [concat {*}[dict values $scan_chains]]]
place_pins_along west $west_pins $pin_layer $from $to
place_pins_along east [edge_order $pins_east $pins_east_middle] $pin_layer $from $to
check_all_pins_placed
