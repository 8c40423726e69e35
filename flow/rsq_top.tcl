# DESIGN
set design rsq_top
set macro_masters {fakeram7_64x256}
set hard_blocks {rsq_slice}
# The slice's memory wrappers are parsed with the rest of the RTL, so their
# macros must be known, though the slice is a black box here.
set parsed_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set keep_modules {rsq_fanout_reg rsq_scan_stage}

# SYNTHESIS
set clock_period_ps 1176
set vt_order {LVT RVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set slvt_limit 0.28

# FLOORPLAN
# The height follows the FIFO column or the slice stack, whichever is taller,
# and the width the strips from west to east.
set core_margin 2.16
set input_strip 8.1
set fifo_logic_strip 30.24
set spine_width 90.0
set east_strip 8.1
# The FIFO column sets the height, and the slice stack fits beside it with
# narrow channels, well inside the 12 um that the chip floorplan allows.
set slice_channel 2.16
set signal_layers {M1 M7}
set route_layers {M2 M7}
set clock_layers {M5 M7}

# MACRO PLACEMENT
set macro_halo 2.16
set fifo_master fakeram7_64x256
set fifo_group_regexp {group[^0-9]*([0-9])}
# The port number of a slice is the last number in its instance path.
set slice_port_regexp {([0-9]+)[^0-9]*$}
# The FIFO macros are mirrored so that their pins face the spine.
set planned_orientations {
  fifo MY
  slice R0
}

# PINS
set pin_layer M4
set north_pin_layer M5
set pins_north {
  {reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
  {core_clk core_rst_n}
  {scan_en scan_mode scan_in* scan_out*}
}
set pins_west {
  {fab0_*} {fab1_*} {fab2_*} {fab3_*}
}
set pins_east {
  {egr0_*} {egr1_*} {egr2_*} {egr3_*}
}
set pins_south {}

# POWER
set supply_pin_layer M9
set tap_distance 25

# PARASITIC ESTIMATES
# Fitted to route-5's routed top (scripts/layer_rc_fit.py, 30,000 sampled
# nets; kohm and fF per micron). M7, beside the M7 supply straps every
# 5.4 um, has 49% more capacitance than the platform gives it, and M4 and M5
# 9% and 10% more; the other layers agree within 4%. The 3,145 clock nets
# average 43.7 ohm/um with their vias, against the 19.3 of M5 that the tree
# was estimated on (the platform's own clock estimate is 51.4).
# Route-6 ran with the capacitances of a first fit (0.203, 0.185 and 0.215)
# and its clock wires on M5.
set layer_rc {
  M4 {2.03083e-02 2.059e-01}
  M5 {1.93005e-02 1.892e-01}
  M7 {1.25311e-02 2.190e-01}
}
# Held to M5 and above, the clock nets are estimated at M5's 19.3 ohm/um plus
# a via stack of 69 ohm at each end of a 30 um leaf net, 25 ohm/um in all.
# This is an estimate until a routed top is fitted again.
set clock_wire_rc {2.50e-02 1.85e-01}

# No wire runs more than 200 um between repeaters. Route-5's worst routed
# slews (up to 497 ps) were on port-selector wires of about 300 um of M7,
# and with the fitted M7 capacitance route-6's repair at global route took
# about 50 minutes for 1,585 buffers, since every repeater it adds routes its
# nets again (the router's incremental rerun, read from the stack of the
# running process). The bound buffers such wires from placement on, where a
# repeater costs no rerouting: on route-6's tree-stage database it found
# 1,037 long wires and added 2,245 buffers in 38 s (+0.3% area).
set max_wire_length_um 200

# SCAN
# Bits 15 to 0 of scan_in and scan_out belong to the slices' own chains.
set scan_chains {
  core_clk {16 17 18 19 20 21}
  reg_clk {22}
}
# The slices' chains pass a register at each end, at the scan pins, which
# shifts what it captures and joins no stitched chain.
set scan_stage_instances {head u_scan_head tail u_scan_tail}
set scan_exclude_modules {rsq_reset_sync}
set sync_modules {rsq_sync}
set sync_first_stage stage1

# SPARES
set spare_module {}

# PLACEMENT
set place_density 0.60
set setup_margin_ps 0
# Repairs keep slews 15% under the limit: routing raised them past it on
# 15 pins of the slice (worst 365 ps, route-1) and 498 of the top (route-3).
set slew_margin_pct 15
