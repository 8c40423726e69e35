yosys -import

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/$::env(LEVEL).tcl
set out $::env(LEVEL_DIR)
file mkdir $out/reports

# LIBRARIES
set synth_libs [cell_libs SS $vt_order]
foreach lib $synth_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach lib [macro_libs [concat $macro_masters $parsed_masters]] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
# Register arrays stay flip-flops, because every RAM is a macro.
set slang_args [list --threads $::env(THREADS) --keep-hierarchy --no-implicit-memories --ignore-assertions --top $design]
foreach block $hard_blocks {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Slang names each instance's module TYPE$TOP.PATH, which is the only place
# the instance path of a module survives flattening.
set instance_map [open $out/1_synth.instances w]
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  if {[regexp {^([^$]+)\$[^.]+\.(.+)$} $module -> type path]} {
    puts $instance_map "$type $path"
    if {$type in $keep_modules} {
      setattr -mod -set keep_hierarchy 1 $module
    }
  }
}
close $instance_map

# COARSE SYNTHESIS
synth -flatten -top $design -run :check -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt -purge

# REGISTERS
# Each flip-flop takes the name of the register bit it drives, so the
# netlist can be matched to the RTL register by register.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty [seq_lib SS [lindex $vt_order 0]] {*}$dont_use_args
opt

# LOGIC MAPPING
setundef -zero
set constraints [open $out/1_synth.abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_[vt_suffix [lindex $vt_order 0]]"
puts $constraints "set_load 3.898"
close $constraints
set abc_libs {}
foreach lib $synth_libs {
  lappend abc_libs -liberty $lib
}
abc -script $flow_dir/abc.script {*}$abc_libs {*}$dont_use_args \
  -constr $out/1_synth.abc.constr -D $clock_period_ps

# NETLIST CLEANUP
# Gates of a kept module get public names first, so that flattening prefixes
# them with the instance path and the module can still be found by query. Its
# flip-flops keep the names of their register bits.
foreach module [split [string trim [tee -q -s result.string select -list-mod A:keep_hierarchy]] "\n"] {
  yosys rename -enumerate -pattern gate_% $module/c:* $module/t:DFF* %d
}
setattr -mod -unset keep_hierarchy *
flatten

# A hard block is instantiated without parameters, as its own netlist has
# none, and the netlist readers take no parameters on a cell.
foreach block $hard_blocks {
  set dump [tee -q -s result.string dump t:$block]
  foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $parameter t:$block
  }
}
splitnets
opt_clean -purge
set tie_tag [vt_suffix [lindex $vt_order 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_tag H -locell TIELOx1_ASAP7_75t_$tie_tag L
insbuf -buf BUFx2_ASAP7_75t_$tie_tag A Y
opt_clean -purge

# CHECKS
tee -o $out/reports/synth_check.txt check -mapped
check -assert -mapped
set latches [split [string trim [tee -q -s result.string select -list t:DHL* t:DLL* t:\$*LATCH* t:\$*dlatch*]] "\n"]
if {[llength [lsearch -all -inline -not $latches {}]] > 0} {
  error "latches outside the clock gate cells: $latches"
}
set banned [string trim [tee -q -s result.string select -list t:DFFHQx4_* t:DFFLQx4_*]]
if {$banned ne ""} {
  error "flip-flops with no scan twin: $banned"
}

# REPORTS
set stat_args {}
foreach lib [concat $synth_libs [macro_libs $macro_masters]] {
  lappend stat_args -liberty $lib
}
tee -q -o $out/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# SUMMARY
set counts [dict create cells 0 buffers 0 ties 0 flops 0 clock_gates 0 slvt 0 macros 0 blocks 0]
set macro_area 0.0
set macro_liberty_area 0.0
set chip_area ""
set stat_file [open $out/reports/synth_stat.txt]
foreach line [split [read $stat_file] "\n"] {
  regexp "Chip area for module '\\\\$design': (\\S+)" $line -> chip_area
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count master]} {
    continue
  }
  if {$master in $macro_masters} {
    dict incr counts macros $count
    set macro_area [expr {$macro_area + $count * [macro_area $master]}]
    set macro_liberty_area [expr {$macro_liberty_area + $count * [macro_liberty_area $master]}]
    continue
  }
  if {$master in $hard_blocks} {
    dict incr counts blocks $count
    continue
  }
  if {![string match *_ASAP7_75t_* $master]} {
    continue
  }
  dict incr counts cells $count
  switch -glob $master {
    BUF* - HB* {dict incr counts buffers $count}
    TIE* {dict incr counts ties $count}
    DFF* - SDF* - ASYNC* {dict incr counts flops $count}
    ICG* {dict incr counts clock_gates $count}
  }
  if {[string match *_SL $master]} {
    dict incr counts slvt $count
  }
}
close $stat_file
if {$chip_area eq ""} {
  error "no chip area in $out/reports/synth_stat.txt"
}
set cell_area [expr {$chip_area - $macro_liberty_area}]
if {[dict get $counts cells] == 0} {
  error "no cells read from $out/reports/synth_stat.txt"
}
set slvt_share [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]
set summary [open $out/reports/synth_summary.txt w]
puts $summary [format "%-34s %10d" "cells" [dict get $counts cells]]
puts $summary [format "%-34s %10d" "buffers" [dict get $counts buffers]]
puts $summary [format "%-34s %10d" "tie cells" [dict get $counts ties]]
puts $summary [format "%-34s %10d" "cells without buffers and ties" \
  [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $summary [format "%-34s %10d" "flip-flops" [dict get $counts flops]]
puts $summary [format "%-34s %10d" "clock gates" [dict get $counts clock_gates]]
puts $summary [format "%-34s %10d" "macros" [dict get $counts macros]]
puts $summary [format "%-34s %10d" "hard blocks" [dict get $counts blocks]]
puts $summary [format "%-34s %10.1f" "cell area (um2)" $cell_area]
puts $summary [format "%-34s %10.1f" "macro area (um2)" $macro_area]
puts $summary [format "%-34s %10d" "SLVT cells" [dict get $counts slvt]]
puts $summary [format "%-34s %9.1f%%  (limit %.0f%%)" "SLVT share" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
close $summary
if {$slvt_share > $slvt_limit} {
  error [format "SLVT share %.1f%% is over the limit of %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}
