yosys -import

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/rsq_slice.tcl
set out $::env(EQUIV_DIR)
file mkdir $out
set cell_view_libs [cell_libs SS $vt_order]
set flop_lib [seq_lib SS [lindex $vt_order 0]]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# CUT POINTS
# Every flip-flop, clock gate and macro becomes a black box of one type per
# kind, named as its instance, and then a set of ports named after that
# instance: its outputs become inputs shared by both sides, and its inputs
# become outputs to compare. The registers thus correspond by name, and the
# logic between them is compared as combinational logic. A scan flop is its
# plain flop behind the scan mux, which scan_en low holds on D. Sizes and
# threshold flavours map alike, as the layout may change them.
set map [open $out/cut_points.v w]
set boxes [open $out/cut_boxes.v w]
puts $boxes "(* blackbox *) module rsq_equiv_flop (input CLK, input D, output QN); endmodule"
puts $boxes "(* blackbox *) module rsq_equiv_clock_gate (input CLK, input ENA, input SE, output GCLK); endmodule"
foreach tag {L R SL} {
  foreach size {1 2 3} {
    puts $map "module DFFHQNx${size}_ASAP7_75t_$tag (input CLK, input D, output QN);"
    puts $map "  rsq_equiv_flop _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .QN(QN));"
    puts $map "endmodule"
  }
  foreach size {1 2 3 4} {
    puts $map "module SDFHx${size}_ASAP7_75t_$tag (input CLK, input D, input SE, input SI, output QN);"
    puts $map "  rsq_equiv_flop _TECHMAP_REPLACE_ (.CLK(CLK), .D(SE ? SI : D), .QN(QN));"
    puts $map "endmodule"
  }
  foreach size {1 2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC} {
    puts $map "module ICGx${size}_ASAP7_75t_$tag (input CLK, input ENA, input SE, output GCLK);"
    puts $map "  rsq_equiv_clock_gate _TECHMAP_REPLACE_ (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    puts $map "endmodule"
  }
}
close $map
close $boxes

# RTL SIDE
# Elaborated, named and given flip-flops as flow/synth.tcl does, so that each
# register is the flop of the same name in the netlist. Cells and macros are
# black boxes here.
foreach lib [concat $cell_view_libs [macro_libs $macro_masters]] {
  read_liberty -lib -overwrite $lib
}
read_slang --threads $::env(THREADS) --keep-hierarchy --no-implicit-memories --ignore-assertions \
  --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  if {[regexp {^([^$]+)\$[^.]+\.(.+)$} $module -> type path] && $type in $keep_modules} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
synth -flatten -top $design -run :check -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt -purge
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setattr -mod -unset keep_hierarchy *
flatten
techmap -map $out/cut_points.v
opt_clean
design -stash gold

# NETLIST SIDE
# Standard cells take their logic from Liberty. Cells that Liberty gives no
# logic for (clock gates, scan flops) are read as black boxes and cut.
foreach lib $cell_view_libs {
  read_liberty -overwrite -ignore_miss_func $lib
}
foreach lib $cell_view_libs {
  read_liberty -lib -ignore_redef $lib
}
foreach lib [macro_libs $macro_masters] {
  read_liberty -lib -overwrite $lib
}
# A routed netlist also holds tap and filler cells, which have neither logic
# nor a Liberty view. They are read as empty boxes and deleted.
set physical [open $out/physical_cells.v w]
foreach tag {L R SL} {
  foreach cell {TAPCELL FILLER FILLERxp5} {
    puts $physical "(* blackbox *) module ${cell}_ASAP7_75t_$tag (); endmodule"
  }
}
close $physical
read_verilog -lib $out/physical_cells.v
read_verilog -defer $::env(NETLIST)
hierarchy -check -top $design
delete t:TAPCELL_* t:FILLER*
techmap -map $out/cut_points.v
flatten
opt_clean
design -stash gate

# FUNCTIONAL MODE
# Scan is compared with scan_en low. The RTL ties its scan outputs low, so they
# are left out of the comparison.
foreach side {gold gate} {
  design -copy-from $side -as $side $design
}
read_verilog $out/cut_boxes.v
foreach lib [macro_libs $macro_masters] {
  read_liberty -lib -ignore_redef $lib
}
foreach side {gold gate} {
  yosys cd $side
  delete -port scan_en
  connect -set scan_en 1'b0
  delete -port scan_out
  yosys cd ..
  expose -evert $side/t:rsq_equiv_flop $side/t:rsq_equiv_clock_gate $side/t:fakeram*
}
tee -o $out/cut_ports.txt select -count gold/i:*.QN gold/i:*.GCLK gold/i:*.rd_out

# COMBINATIONAL NETWORKS
# Both sides are now combinational, with the same ports, and ABC compares them
# output by output.
techmap
opt_clean -purge
foreach side {gold gate} {
  design -push-copy
  delete [expr {$side eq "gold" ? "gate" : "gold"}]
  delete t:rsq_equiv_*
  write_blif $out/$side.blif
  design -pop
}
