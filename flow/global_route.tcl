source [file dirname [info script]]/route_common.tcl

load_design_corners $out/4_cts.odb {SS FF}
set ::clock_tree_built 1
flow_setup $::env(SDC_FILE)
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment

# GLOBAL ROUTE
if {![info exists grt_pin_access] || $grt_pin_access} {
  pin_access
}
# A level may give the first route options of its own (grt_first_route):
# the incremental routes after each repair take none.
set first_route_options {}
if {[info exists grt_first_route]} {
  set first_route_options $grt_first_route
}
tee -variable route_log [list global_route -congestion_iterations 100 \
  -congestion_report_file $out/reports/5_grt_congestion.rpt -verbose {*}$first_route_options]
estimate_parasitics -global_routing
remeasure_port_budgets

# REPAIR ON ROUTED PARASITICS
# Setup repair keeps the tree stage's hold buffers: allowed to remove them,
# it took the one on the slice's scan_in[0] path in route-5's first global
# route, and hold repair then left that path at -57.8 ps.
repair_design_margin
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
if {![info exists grt_repair_hold] || $grt_repair_hold} {
  set report [open $out/reports/grt_hold_cells.txt w]
  # A level may repair hold here with delay cells at the loads alone
  # (grt_hold_at_loads), which times the block once a round.
  if {![info exists grt_hold_at_loads] || !$grt_hold_at_loads} {
    repair_hold
    puts $report "delay cells: [hold_delay_cells $report grt]"
  } else {
    puts $report "delay cells: [hold_delay_cells $report grt 1]"
  }
  close $report
}
global_route -start_incremental
legalize 0
global_route -end_incremental -congestion_report_file $out/reports/5_grt_incremental.rpt

# A level may repair slews and setup again on the nets that the incremental
# route gave new wires (grt_slew_rounds): clock-3's top read 541 ps of slew
# after it, on placement buffers whose 110 um nets the placement estimate put
# at 161 ps, and setup fell from -13.0 to -42.3 ps across it.
if {[info exists grt_slew_rounds]} {
  for {set round 1} {$round <= $grt_slew_rounds} {incr round} {
    estimate_parasitics -global_routing
    set violations [sta::max_slew_violation_count]
    set setup [sta::worst_slack -max]
    puts [format "slew round %d: %d pins over the limit, setup %.1f ps" $round $violations $setup]
    if {$violations == 0 && $setup >= 0} {
      break
    }
    repair_design_margin
    if {$setup < 0} {
      repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
    }
    global_route -start_incremental
    legalize 0
    global_route -end_incremental -congestion_report_file $out/reports/5_grt_slew$round.rpt
  }
}
check_placement -verbose
global_connect
check_supplies
write_stage 5_grt

# REPORTS
estimate_parasitics -global_routing
remeasure_port_budgets
report_timing_summary 5_grt
stage_summary 5_grt $out/reports/grt_summary.txt
report_overflow $route_log $out/reports/grt_summary.txt
