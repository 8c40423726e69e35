# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The payload, check and pointer macros have a typical view only, so their delays take 10% either way.
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late 1.10 -cell_delay $typical_macros

# TEST CONTROLS
# scan_en is left free, because a test shifts and captures on the same 10 ns clock. Every scan flop
# is then timed from SI and from D, every clock gate passes the clock to its registers, and scan_en
# is timed to every SE pin against its budget below.

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The hand-off views are written with no driver on the clock port, because write_timing_model
# adds the driver's delay to every arc of the view.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [get_ports core_clk]
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# STEERING, SAFE TIME, REGISTER BUS AND RESET
# Every spine input comes from a top register and changes at least 25 ps after the slice's own
# reference edge at FF. The minimum spares most of the hold buffers that the slice put at these pins
# without it, one of which took 600 ps at SS behind the top's long wires in flat timing of route-6.
set spine_inputs [get_ports {cell_* safe_* rbus_req rbus_write rbus_addr* rbus_wdata* core_rst_n}]
set_input_delay {*}$core_edge -max 500 $spine_inputs
set_input_delay {*}$core_edge -min 25 $spine_inputs
set spine_outputs [get_ports {flushing release_time*}]
set_output_delay {*}$core_edge -max 400 $spine_outputs
set_output_delay {*}$core_edge -min 0 $spine_outputs
# The register bus returns to the top's register block at the north end.
set register_outputs [get_ports {rbus_ack rbus_rdata*}]
set_output_delay {*}$core_edge -max 800 $register_outputs
set_output_delay {*}$core_edge -min 0 $register_outputs

# EGRESS
# The specification's 40% at the top's east pins, with the port path and clock offset of func.
set egress_budget [expr {0.4 * 10000 + 90}]
set_output_delay {*}$core_edge -max $egress_budget [get_ports {egr_valid egr_sop egr_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {egr_valid egr_sop egr_data*}]
set_input_delay {*}$core_edge -max $egress_budget [get_ports egr_ready]
set_input_delay {*}$core_edge -min 0 [get_ports egr_ready]

# SCAN
# scan_en comes from the top's pin, and the other scan pins face the top's stage registers, as in
# func.
set scan_enable_budget [expr {0.4 * 10000 + 480}]
set_input_delay {*}$core_edge -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set scan_budget 600
set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_edge -min 25 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
