# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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

# The FIFO macros have a typical view only, so their delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# TEST CONTROLS
# Shift mode: test mode bypasses the reset synchronizers, so the reset pins drive the reset trees.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, because a test shifts and captures on the same 10 ns clock. Every scan flop
# is then timed from SI and from D, every clock gate passes the clock to its registers, and scan_en
# is timed to every SE pin against its budget below.

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The hand-off views are written with no driver on the clock ports, because write_timing_model
# adds the driver's delay to every arc of the view.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [get_ports {core_clk reg_clk}]
}

# SLICE PINS
# The slice's timing views carry no slew limit on their pins and are timed at one input slew, so
# the top's repair left slews of up to 2.4 ns at them on route-6. The kit's own 320 ps limit is
# set on the whole design, which brings the slice pins under it as well.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# FABRIC LINK GROUPS
set core_budget [expr {0.4 * 10000}]
set fabric_inputs [get_ports {fab*_valid fab*_link* fab*_sop fab*_idle fab*_data*}]
set_input_delay {*}$core_edge -max $core_budget $fabric_inputs
set_input_delay {*}$core_edge -min 0 $fabric_inputs
set_output_delay {*}$core_edge -max $core_budget [get_ports fab*_credit*]
set_output_delay {*}$core_edge -min 0 [get_ports fab*_credit*]

# EGRESS PORTS
set egress_outputs [get_ports {egr*_valid egr*_sop egr*_data*}]
set_output_delay {*}$core_edge -max $core_budget $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs
set_input_delay {*}$core_edge -max $core_budget [get_ports egr*_ready]
set_input_delay {*}$core_edge -min 0 [get_ports egr*_ready]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_edge -max 4500 $register_inputs
set_input_delay {*}$reg_edge -min 0 $register_inputs
set_output_delay {*}$reg_edge -max 4500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_edge -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0:21]}]
set_input_delay {*}$core_edge -max $core_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0:21]}]
set_output_delay {*}$core_edge -max $core_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

set register_scan_budget [expr {0.4 * 10000}]
set_input_delay {*}$reg_edge -max $register_scan_budget [get_ports {scan_in[22]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$reg_edge -max $register_scan_budget [get_ports {scan_out[22]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[22]}]

# scan_en also reaches the SE pins of the reg_clk chain. Both clocks take their test edges from one
# tester cycle, so its setup there is timed from the core_clk launch against the next reg_clk edge,
# and the crossing bounds below start only at registers. Its hold there is timed from a launch on
# reg_clk, since hold between the two clocks is dropped.
set_input_delay {*}$reg_edge -min 0 -add_delay [get_ports scan_en]

# RESETS
# Both resets are asynchronous at the pins, and in test mode each also reaches the root of its reset
# tree through the synchronizer's bypass. Bound them to one core period, the same as in functional
# mode, and drop hold, which has no meaning for an asynchronous pin.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
# Through the bypass each pin is the data input of registers, which the timer counts as
# unconstrained behind a pin without an input delay. A delay of 0 on the pin's own clock gives
# those paths a launch, and the bound above still sets their limit.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# CLOCK CROSSINGS
# reg_clk and core_clk are asynchronous. Every path from a register of one to a register of the
# other ends on a synchronizer or on a word held stable under a synchronized request or
# acknowledge, so it is bounded to one core period, which settles the held word before its
# qualifier can be seen. Hold across the crossing has no meaning and is dropped.
set_max_delay 1176 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
