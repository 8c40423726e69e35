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
puts $report "clock cells held in legalization: [legalize]"
# A level may repair hold again on the legalized placement (hold_rounds):
# legalizing route-9's 7,365 hold cells moved data cells by up to 19.9 um,
# and four endpoints fell to +3.5 ps.
if {[info exists hold_rounds]} {
  for {set round 2} {$round <= $hold_rounds} {incr round} {
    estimate_parasitics -placement
    remeasure_port_budgets
    puts $report [format "round %d: hold %.1f ps, setup %.1f ps before repair" $round \
      [sta::worst_slack -min] [sta::worst_slack -max]]
    repair_hold
    puts $report "round $round delay cells: [hold_delay_cells $report cts$round]"
    puts $report "clock cells held in legalization: [legalize]"
  }
}
close $report
check_placement -verbose
global_connect
check_supplies
write_stage 4_cts

# REPORTS
estimate_parasitics -placement
remeasure_port_budgets
report_timing_summary 4_cts
stage_summary 4_cts $out/reports/cts_summary.txt
