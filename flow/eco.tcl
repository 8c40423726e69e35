source [file dirname [info script]]/route_common.tcl

load_design_corners $out/5_route.odb {SS FF}
set ::clock_tree_built 1
flow_setup $::env(SDC_FILE)
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set report [open $out/reports/eco_summary.txt w]
puts $report [format "before: setup %.1f ps, hold %.1f ps, %d hold endpoints below zero" \
  [sta::worst_slack -max] [sta::worst_slack -min] [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]

# REPAIR
# Only new and resized cells may move: the rest are locked around the
# legalization, so that the routing of untouched nets stays valid.
set before [dict create]
foreach inst [block_insts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
repair_hold
detailed_placement
foreach inst [block_insts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
# Every net on a new or resized cell loses its wires and is routed again.
set touched [dict create]
set added 0
set resized 0
foreach inst [block_insts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The routed wires fill the global router's grid, so a little overflow is
# allowed here and left to the detailed router.
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_eco_congestion.rpt
detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $out/reports/5_eco_drc.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}
global_connect
check_supplies
write_stage 5_eco

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts $report [format "cells added %d, resized %d, nets rerouted %d" $added $resized [dict size $touched]]
puts $report [format "after: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
report_timing_summary 5_eco
