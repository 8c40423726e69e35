set netlist $::env(ECO_TIMING_NETLIST)
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES AND DESIGN
foreach lib [lsort [glob $::env(LIB_CACHE)/asap7sc7p5t_*_SS_*.lib $liberty_dir/asap7sc7p5t_SEQ_*_SS_nldm_220123.lib]] {
  read_liberty $lib
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $liberty_dir/$master.lib
}
read_verilog $netlist
link_design rsq_slice
read_sdc constraints/rsq_slice_func.sdc

# SELECT MODULE ENDPOINTS
# The synthesized netlist has ideal clocks and no wires, so these are
# estimates for the layout ECO, not sign-off figures.
set endpoints [get_pins -quiet {u_bucket_select.append$_SDFF_PN0_/D u_bucket_select.bucket*/D}]
if {[llength $endpoints] != 9} {
  puts "eco timing: FAIL: found [llength $endpoints] of the select module's 9 register inputs"
  exit 1
}
report_checks -path_delay max -to [get_pins {u_bucket_select.append$_SDFF_PN0_/D}] -format full -digits 1
report_checks -path_delay max -to $endpoints -group_path_count 9 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -to $endpoints -group_path_count 9 -endpoint_path_count 1 -format end -digits 1
report_worst_slack -max -digits 1
