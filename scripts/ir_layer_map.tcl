# Run in `openroad -gui` (offscreen), since the drop heatmap lives in the GUI module.
set odb_file $::env(IR_ODB)
set net_name $::env(IR_NET)
set power_file $::env(IR_POWER)
set sources_file $::env(IR_SOURCES)
set out_dir $::env(IR_OUT)
set supply_volts 0.63

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# SHEET AND VIA RESISTANCE
# The kit's values as sign-off applies them; the platform gives M8 and M9 none.
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487
  V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3
  M9 0.401 V9 6.3 Pad 0.401}
dict for {layer value} $ohms {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL"} { $tech_layer setResistance $value }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# INSTANCE POWER
# The power report writes bus indices without the database's escapes.
foreach inst [$block getInsts] {
  set instances([string map {\\ {}} [$inst getName]]) $inst
}
set power_channel [open $power_file]
gets $power_channel
while {[gets $power_channel line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  if {![info exists instances($name)]} { error "instance $name of $power_file is not in $odb_file" }
  psm::set_inst_power $instances($name) [sta::cmd_scene] $total
}
close $power_channel

# BUMP SOURCES
# Each bump point becomes a 2 um square pin on its layer, and the net's own
# block pins become plain wires, so that only the bumps feed the grid.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net bump_source] }
set pin [odb::dbBPin_create $port]
set sources_text [read [open $sources_file]]
set section [string range $sources_text [string first "$net_name = \[" $sources_text] end]
set section [string range $section 0 [string first "\n\]" $section]]
set count 0
foreach {match layer x y} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $section] {
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $dbu}] [expr {$cy - $dbu}] [expr {$cx + $dbu}] [expr {$cy + $dbu}]
  incr count
}
if {$count == 0} { error "no sources for $net_name in $sources_file" }
$pin setPlacementStatus FIRM
puts "sources: $count on $net_name"

analyze_power_grid -net $net_name

# DROP BY LAYER
gui::set_heatmap IRDrop Net $net_name
gui::set_heatmap IRDrop ShowLegend 0
gui::set_heatmap IRDrop GridX 10
gui::set_heatmap IRDrop GridY 10
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  gui::set_heatmap IRDrop Layer $layer
  gui::set_heatmap IRDrop rebuild
  gui::dump_heatmap IRDrop $out_dir/${net_name}_$layer.csv
}
puts "IR MAP DONE"
exit
