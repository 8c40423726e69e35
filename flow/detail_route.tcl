source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/parasitics.tcl

load_design_corners $out/5_grt.odb {SS FF}
set ::clock_tree_built 1
flow_setup $::env(SDC_FILE)

# DETAILED ROUTE
detailed_route \
  -droute_end_iter 64 -or_seed 1 -verbose 1 \
  -output_drc $out/reports/5_route_drc.rpt -drc_report_iter_step 8
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_stage 5_route

# REPORTS
read_routed_parasitics $out/5_route.spef {ss ff}
remeasure_port_budgets
report_timing_summary 5_route
stage_summary 5_route $out/reports/route_summary.txt
