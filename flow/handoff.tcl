source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

# SCAN PATHS
# Buffers, delay cells and inverters pass a chain on: hold repair puts delay
# cells on scan paths, and a top's stage flop drives its Q through an
# inverter.
proc single_input {master} {
  global single_input_masters
  set name [$master getName]
  if {[info exists single_input_masters($name)]} {
    return $single_input_masters($name)
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  set single_input_masters($name) [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
  return $single_input_masters($name)
}

proc scan_stage_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm]
    } elseif {[single_input $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_stage_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

read_db $::env(HANDOFF_ODB)
# A bad case of the self-test changes the database here.
if {[info exists ::env(HANDOFF_CASE)]} {
  source $::env(HANDOFF_CASE)
}
set folder $::env(HANDOFF_FOLDER)
file mkdir $folder
set block [ord::get_db_block]

# NETLISTS
# The physical netlist keeps every instance, fill and taps included, with its
# supply pins, as LVS reads it. The logical one leaves out the cells that have
# no function, as timing and simulation read it.
write_verilog -include_pwr_gnd $folder/${design}_physical.v

set removed [dict create]
foreach inst [block_insts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    dict incr removed [$master getName]
    odb::dbInst_destroy $inst
  }
}
write_verilog $folder/$design.v
dict for {master count} $removed {
  puts [format "physical only: %-28s %8d" $master $count]
}
puts "instances in the logical netlist: [llength [$block getInsts]]"

# PIN ORDER
# Each signal pin by the die edge that it lies on, west and east from north
# to south, north and south from west to east. A pin that lies on no edge
# stops the step, since its place in the order would be a guess.
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
      if {[[$box getTechLayer] getName] ni $layers} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[llength $boxes] == 0} {
    error "pin [$bterm getName] has no shape"
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set x [microns [expr {($x_min + $x_max) / 2.0}]]
  set y [microns [expr {($y_min + $y_max) / 2.0}]]
  if {$x_min == [$die xMin]} {
    set side west
    set rank [list 0 [expr {-$y}]]
    set position $y
  } elseif {$x_max == [$die xMax]} {
    set side east
    set rank [list 1 [expr {-$y}]]
    set position $y
  } elseif {$y_max == [$die yMax]} {
    set side north
    set rank [list 2 $x]
    set position $x
  } elseif {$y_min == [$die yMin]} {
    set side south
    set rank [list 3 $x]
    set position $x
  } else {
    error "pin [$bterm getName] lies on no edge of the die, at ($x, $y) um"
  }
  lappend rows [list {*}$rank $side [$bterm getName] [string tolower [$bterm getIoType]] [join $layers +] $position]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set table [open $folder/${design}_pin_order.txt w]
puts $table [format "# %s, die %.3f x %.3f um; position in um from the south-west corner, along the edge" \
  $design [microns [$die dx]] [microns [$die dy]]]
puts $table [format "%-6s %5s  %-24s %-9s %-6s %10s" side order pin direction layer position]
set previous ""
foreach row $rows {
  lassign $row group key side name direction layers position
  if {$side ne $previous} {
    set order 0
    set previous $side
  }
  incr order
  dict lappend counts $side $position
  puts $table [format "%-6s %5d  %-24s %-9s %-6s %10.3f" $side $order $name $direction $layers $position]
}
close $table
dict for {side positions} $counts {
  puts [format "pins %-5s %5d, from %.3f to %.3f um" $side [llength $positions] \
    [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI pins to the scan_out
# port of the same bit. At the top, a chain that enters a hard block's scan_in
# pin goes on from the block's scan_out pin of the same bit, and the block's
# own table lists the flops between. A chain that forks, ends early or
# reaches another port stops the step.
set chains [open $folder/${design}_scan_chains.txt w]
puts $chains "# $design scan chains, traced in the routed database from scan_in to scan_out."
puts $chains "# Every flop is an SDFH that samples SI when scan_en is high and drives QN, so"
puts $chains "# each stage inverts. A hard block's chain is listed in the block's own table."
set indices [lsort -integer [lmap bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set index
}]]
if {[llength $indices] == 0} {
  error "$design has no scan_in port"
}
set limit [llength [$block getInsts]]
foreach index $indices {
  set input scan_in\[$index\]
  set output scan_out\[$index\]
  set net [[$block findBTerm $input] getNet]
  set flops {}
  set entries {}
  set blocks {}
  set clock ""
  while 1 {
    if {$net eq "NULL"} {
      error "the chain from $input ends on an unconnected pin after [llength $flops] flops"
    }
    set loads [scan_stage_loads $net]
    if {[llength $loads] == 0} {
      error "the chain from $input ends after [llength $flops] flops, at the net [$net getName]"
    }
    if {[llength $loads] > 1} {
      error "the chain from $input forks after [llength $flops] flops, at the net [$net getName]"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne $output} {
        error "the chain from $input reaches $object"
      }
      break
    }
    if {$kind eq "flop"} {
      lappend flops $object
      lappend entries "  [$object getName]"
      if {$clock eq ""} {
        set clock [clock_source [$object findITerm CLK]]
      }
      set net [[$object findITerm QN] getNet]
    } else {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      regsub {^scan_in} $pin scan_out block_output
      lappend blocks "[$inst getName] $pin"
      lappend entries "  [$inst getName] [[$inst getMaster] getName] $pin to $block_output"
      set net [[$inst findITerm $block_output] getNet]
    }
    if {[llength $entries] > $limit} {
      error "the chain from $input loops"
    }
  }
  set through [expr {[llength $blocks] > 0 ? " through [join $blocks {, }]" : ""}]
  puts $chains "chain $index clock $clock in $input out $output length [llength $flops]$through"
  puts $chains [join $entries "\n"]
  puts $chains "end"
  puts [format "scan chain %2d: %5d flops on %s%s" $index [llength $flops] $clock $through]
}
close $chains
