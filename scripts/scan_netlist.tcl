set odb $::env(SCAN_ODB)
if {![file exists $odb]} {
  puts "SCAN SHIFT FAIL $::env(SCAN_LEVEL): missing database $odb"
  exit 1
}
read_db $odb
write_verilog $::env(SCAN_NETLIST)
