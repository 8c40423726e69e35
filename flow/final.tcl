source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/parasitics.tcl

# The routed database, or the routed ECO's where the level has one.
set routed_odb [expr {[info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : "$out/5_route.odb"}]
load_design_corners $routed_odb {SS FF}
set ::clock_tree_built 1
flow_setup $::env(SDC_FILE)

# FILL
# Every row is filled for the deck, with fillers of each Vt, since the placer
# matches a gap's implant. Decaps are left out, since cells added after
# routing can break spacing to the wires.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_supplies
check_placement -verbose

# NAMES
# A net that shares its name with an instance (the spare tie cell's) stops
# Verilog readers, so it takes a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}
write_stage final
write_def $out/final.def
write_verilog $out/final.v

# REPORTS
read_routed_parasitics $out/final.spef {ss ff}
remeasure_port_budgets
report_timing_summary final
stage_summary final $out/reports/final_summary.txt
save_layout_image $out/final.png
