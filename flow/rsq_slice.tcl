# DESIGN
set design rsq_slice
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set hard_blocks {}
set parsed_masters {fakeram7_64x256}
set keep_modules {rsq_bucket_select}

# SYNTHESIS
set clock_period_ps 1176
set vt_order {LVT RVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set slvt_limit 0.28

# FLOORPLAN
set utilization 0.52
# The height makes the top about 2.5 times as tall as it is wide, with four
# slices stacked beside the FIFO column and the spine.
set core_height 206.55
set core_margin 1.08
set cell_growth 1.12
set signal_layers {M1 M6}
set route_layers {M2 M6}
set clock_layers {M5 M6}

# MACRO PLACEMENT
set macro_halo 2.16
set data_master fakeram_256x128
set check_master fakeram_256x64
set pointer_master fakeram7_256x32
set payload_group_regexp {group[^0-9]*([0-9])}
set pointer_column_offset 14.0
set pair_channel 12.0
set back_to_back_gap 4.32
set east_strip 20.0
# R0 has the pins on the west edge, MY on the east edge.
set planned_orientations {
  pointer R0
  group0_pin_east MY
  group0_pin_west R0
  group1_pin_east MY
  group1_pin_west R0
  check MY
}

# PINS
# North to south on the west edge: scan enable and register bus, data bits in
# bit order, and at mid-height by classify the header bits, valid, sop, safe
# time, clock and reset. Each chain's scan pins are moved beside its stripe of
# flops, which keeps the scan outputs' functional paths short.
set pin_layer M4
set pins_west {
  {scan_en scan_in* scan_out* rbus_* flushing release_time*}
  {cell_data*}
}
set pins_west_middle {
  {{cell_data\[?\]} {cell_data\[1[0-7]\]} cell_valid cell_sop safe_* core_clk core_rst_n}
}
set pins_east {
  {egr_data*}
}
set pins_east_middle {
  {egr_valid egr_sop egr_ready}
}
set pins_north {}
set pins_south {}

# POWER
set supply_pin_layer M6
set tap_distance 25

# PARASITIC ESTIMATES
# Fitted to route-5's routed slice (scripts/layer_rc_fit.py, 30,000 sampled
# nets; kohm and fF per micron): every layer's capacitance within 7% of the
# platform's, so the layers keep its values. The 1,357 clock nets average
# 47.4 ohm/um with their vias, against the 19.3 of M5 that the tree was
# estimated on (the platform's own clock estimate is 51.4), and the routed
# tree's slews reach 146.5 ps at SS at a leaf buffer's input. Held to M5 and
# M6, the clock nets are estimated at M5's 19.3 ohm/um plus a via stack of
# 69 ohm at each end of a 30 um leaf net, 25 ohm/um in all, until a routed
# slice is fitted again.
set clock_wire_rc {2.50e-02 1.85e-01}

# SCAN
set scan_chains {
  core_clk {0 1 2 3}
}
set scan_exclude_modules {rsq_reset_sync}
set sync_modules {rsq_sync}
set sync_first_stage stage1

# SPARES
set spare_module rsq_bucket_select
set spare_cells {
  NAND2x1 4 NOR2x1 4 INVx1 4 AOI22x1 3 OAI21x1 3 AO22x1 2 XOR2x1 2 MAJx2 2 BUFx2 2
}
set spare_free_sites {6.48 2.16}

# PLACEMENT
set place_density 0.62
set setup_margin_ps 0
# Repairs keep slews 15% under the limit: routing raised them past it on
# 15 pins of the slice (worst 365 ps, route-1) and 498 of the top (route-3).
set slew_margin_pct 15
