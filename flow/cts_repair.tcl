source [file dirname [info script]]/route_common.tcl

load_design_corners $out/4_cts_tree.odb {SS FF}
set ::clock_tree_built 1
flow_setup $::env(SDC_FILE)
estimate_parasitics -placement
remeasure_port_budgets

# TIMING REPAIR
repair_design_margin
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_hold
set report [open $out/reports/cts_hold_cells.txt w]
puts $report "delay cells: [hold_delay_cells $report cts]"
close $report
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
write_stage 4_cts

# REPORTS
estimate_parasitics -placement
remeasure_port_budgets
report_timing_summary 4_cts
stage_summary 4_cts $out/reports/cts_summary.txt
