source [file dirname [info script]]/common.tcl
source $flow_dir/${design}_route.tcl

# Setup is repaired at SS and hold at FF in one session. Views of the clock
# latency mix in such a session, so the block views are written one corner a
# session, never from here.
proc load_design_corners {odb corners} {
  global vt_order macro_masters hard_blocks platform_dir
  read_db $odb
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[lmap corner $corners {string tolower $corner}]
  foreach corner $corners {
    set libs [concat [cell_libs $corner $vt_order] [macro_libs $macro_masters]]
    foreach block $hard_blocks {
      lappend libs [block_view $block lib $corner]
    }
    foreach lib $libs {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

proc flow_setup {sdc} {
  global route_layers clock_layers
  read_constraints $sdc
  free_test_controls
  set_parasitics_model
  set_flow_dont_use
  set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
}

proc lvt_cell {name} {
  global vt_order
  return ${name}_ASAP7_75t_[vt_suffix [lindex $vt_order 0]]
}

# Clock and setup summary after the tree, with the hold figures at FF.
proc stage_summary {name file} {
  set report [open $file w]
  puts $report [format "worst setup slack (SS)     %8.1f ps" [sta::worst_slack -max]]
  puts $report [format "total negative slack (SS)  %8.1f ps" [sta::total_negative_slack -max]]
  puts $report [format "worst hold slack           %8.1f ps" [sta::worst_slack -min]]
  puts $report [format "total negative hold slack  %8.1f ps" [sta::total_negative_slack -min]]
  puts $report [format "utilization                %8.1f %%" [expr {100 * [utilization]}]]
  set hold 0
  set clock 0
  foreach inst [block_insts] {
    set name [$inst getName]
    if {[string match hold* $name]} {
      incr hold
    }
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match *_clk_* $name]} {
      incr clock
    }
  }
  puts $report [format "hold buffers               %8d" $hold]
  close $report
  global out
  tee -append -file $file -quiet {report_clock_skew -digits 1}
  tee -append -file $file -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# The fakeram inputs need 50 ps of hold, about five plain buffers an input.
# The kit's hold buffers, barred with the other xp cells, give it in one or
# two, so they are freed for hold repair alone.
proc repair_hold {} {
  global hold_margin_ps
  set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 30
  set_dont_use $hold_cells
}
