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
# Placement estimates first, then the extracted SPEF over them: repair then
# times every untouched net on its extraction and each net that it changes on
# a placement estimate. With the SPEF alone, route-5's top ECO timed its new
# nets on their pin loads only (EST-0027).
estimate_parasitics -placement
read_routed_parasitics $out/5_route.spef {ss ff}
remeasure_port_budgets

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
set before [dict create]
foreach inst [block_insts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design_margin
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
repair_hold

hold_delay_cells $report eco
puts $report [eco_figures "after repair"]

# Cells that kept their master are locked around the legalization, so that
# only new and resized cells move. Route-5's top ECO locked every placed cell
# before repair, and its 568 resized cells kept their places: 117 overlaps,
# found only by the final stage's check.
set locked {}
foreach inst [block_insts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
remeasure_port_budgets
puts $report [eco_figures after]
close $report
report_timing_summary 5_eco
stage_summary 5_eco $out/reports/eco_stage_summary.txt
