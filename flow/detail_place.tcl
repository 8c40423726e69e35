source [file dirname [info script]]/common.tcl

load_design $out/3_place_gp.odb SS
read_constraints $::env(SDC_FILE)
free_test_controls
set_parasitics_model
set_flow_dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $route_layers -] 0.25
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_[vt_suffix [lindex $vt_order 0]]
repair_design_margin
detailed_placement
optimize_mirroring

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
# Buffers that timing repair sized or moved can leave a slew just over the
# limit, so the design rules are repaired once more.
repair_design_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
write_stage 3_place

# REPORTS
estimate_parasitics -placement
report_timing_summary 3_place
tee -file $out/reports/3_place_design.txt -quiet {report_design_area}
tee -append -file $out/reports/3_place_design.txt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
place_summary $out/reports/place_summary.txt

# CONGESTION
# A global route of the placed design estimates the overflow that routing
# will face. Its guides are not kept.
tee -variable route_log [list global_route -allow_congestion -congestion_report_file $out/reports/3_place_congestion.rpt -verbose]
report_overflow $route_log $out/reports/place_summary.txt

save_layout_image $out/place.png
