source [file dirname [info script]]/route_common.tcl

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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_summary 5_route
stage_summary 5_route $out/reports/route_summary.txt
