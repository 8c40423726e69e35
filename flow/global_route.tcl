source [file dirname [info script]]/route_common.tcl

load_design_corners $out/4_cts.odb {SS FF}
set ::clock_tree_built 1
flow_setup $::env(SDC_FILE)
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment

# GLOBAL ROUTE
if {![info exists grt_pin_access] || $grt_pin_access} {
  pin_access
}
tee -variable route_log [list global_route -congestion_iterations 100 \
  -congestion_report_file $out/reports/5_grt_congestion.rpt -verbose]
estimate_parasitics -global_routing

# REPAIR ON ROUTED PARASITICS
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
if {![info exists grt_repair_hold] || $grt_repair_hold} {
  repair_hold
}
global_route -start_incremental
detailed_placement
optimize_mirroring
global_route -end_incremental -congestion_report_file $out/reports/5_grt_incremental.rpt
check_placement -verbose
global_connect
check_supplies
write_stage 5_grt

# REPORTS
estimate_parasitics -global_routing
report_timing_summary 5_grt
stage_summary 5_grt $out/reports/grt_summary.txt
report_overflow $route_log $out/reports/grt_summary.txt
