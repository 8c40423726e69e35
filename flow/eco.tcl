source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/parasitics.tcl

# Repairs the last violations on the routed database. Only new and resized
# cells move. Every signal wire is then taken up and the whole block is
# routed again along its global-route guides, which the untouched nets keep:
# a partial reroute left pins without access points on untouched nets.
load_design_corners $out/5_route.odb {SS FF}
set ::clock_tree_built 1
flow_setup $::env(SDC_FILE)
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment
read_routed_parasitics $out/5_route.spef {ss ff}

proc hold_endpoint_paths {margin} {
  return [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
}

proc slew_violations {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  return [regexp -all {VIOLATED} $text]
}

proc eco_figures {when} {
  global hold_margin_ps
  return [format "%s: setup %.1f ps, hold %.1f ps, %d endpoints below zero hold slack, %d slew violations" \
    $when [sta::worst_slack -max] [sta::worst_slack -min] \
    [llength [hold_endpoint_paths 0]] [slew_violations]]
}

set report [open $out/reports/eco_summary.txt w]
puts $report [eco_figures before]
flush $report

# REPAIR
# Cells that were placed are locked around the legalization, and only those
# are unlocked again.
set before [dict create]
set locked {}
foreach inst [block_insts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
repair_hold

# Hold repair gives up on some endpoints (RSZ-0064). Each of those gets a
# delay cell in front of its pin, a round at a time: the larger one where the
# shortfall is large. An endpoint whose setup slack would fall below the
# margin with the cell's delay at SS gets none, and is reported. The delays
# are upper bounds of what one cell added at SS in trials on the routed slice.
set eco_hold_cells {HB1xp67_ASAP7_75t_R 40 HB4xp67_ASAP7_75t_R 90}
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
set inserted 0
set given_up [dict create]
for {set round 1} {$round <= 4} {incr round} {
  # The paths are read out first, since an inserted cell invalidates them.
  set shortfalls {}
  foreach path [hold_endpoint_paths $hold_margin_ps] {
    lappend shortfalls [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set added 0
  foreach {name hold} $shortfalls {
    if {[dict exists $given_up $name]} {
      continue
    }
    set shortfall [expr {$hold_margin_ps - $hold}]
    set setup [get_property [get_pins $name] slack_max]
    lassign $eco_hold_cells small small_ps large large_ps
    if {$shortfall > 30 && $setup - $large_ps >= $setup_margin_ps} {
      set cell $large
    } elseif {$setup - $small_ps >= $setup_margin_ps} {
      set cell $small
    } else {
      dict set given_up $name [format "hold slack %.1f ps, setup slack %.1f ps" $hold $setup]
      continue
    }
    incr inserted
    incr added
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
  }
  puts $report [format "round %d: %d delay cells" $round $added]
  flush $report
  if {$added == 0} {
    break
  }
}
set_dont_use $hold_cells
dict for {name reason} $given_up {
  puts $report "no delay cell at $name: $reason"
}
puts $report [eco_figures "after repair"]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# GUIDES
# Every net on a new or resized cell loses its wires and gets new guides.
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
set unguided {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "[llength $unguided] nets have no guides after the incremental global route, first [lindex $unguided 0]"
}
puts $report [format "cells added %d, resized %d, nets with new guides %d" $added $resized [dict size $touched]]
flush $report

# DETAILED ROUTE
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 -output_drc $out/reports/5_eco_drc.rpt -drc_report_iter_step 8
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}
global_connect
check_supplies
write_stage 5_eco

# REPORTS
read_routed_parasitics $out/5_eco.spef {ss ff}
puts $report [eco_figures after]
close $report
report_timing_summary 5_eco
stage_summary 5_eco $out/reports/eco_stage_summary.txt
