source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/macros.tcl

load_design $out/2_floorplan.odb SS
read_constraints $::env(SDC_FILE)
free_test_controls
set_parasitics_model
set_flow_dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $route_layers -] 0.25

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
scan_stitch 4.0

# SPARES
if {$spare_module ne ""} {
  place_spares
}
global_connect
check_supplies

# CHECKS
# Standard cells are legalized in the next stage, so only the macros are
# checked for legal places here.
check_macros
estimate_parasitics -placement
check_constrained
report_timing_summary 3_place_gp
write_stage 3_place_gp
