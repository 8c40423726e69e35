source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl

# NETLIST
load_libraries SS
read_verilog $out/1_synth.v
link_design $design
read_constraints $::env(SDC_FILE)

# OUTLINE, MACROS AND PINS
source $flow_dir/${design}_floorplan.tcl

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[vt_suffix [lindex $vt_order 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[vt_suffix [lindex $vt_order 0]] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source $flow_dir/${design}_pdn.tcl
check_supplies

# SCAN FLOPS
scan_replace

# CHECKS
check_macros
set report [open $out/reports/floorplan.txt a]
puts $report [format "utilization after scan and taps  %.1f%%" [expr {100 * [utilization]}]]
close $report

write_stage 2_floorplan
