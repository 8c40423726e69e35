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
  set ::flow_sdc $sdc
  read_constraints $sdc
  free_test_controls
  set_parasitics_model
  set_flow_dont_use
  set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
}

# The SDC sets its port budgets from the registers' mean clock arrival as it
# is read (at_mean_arrival), so it is read again once the stage's parasitics
# are in place. Read only before them, as up to route-5's top, it took the
# mean with no wire in the tree, and the routed top's 933 worst hold
# endpoints at global route were fabric inputs timed against that early
# mean; sign-off reads its SDC with the layout's own parasitics.
proc remeasure_port_budgets {} {
  read_constraints $::flow_sdc
  free_test_controls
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
    # repair_timing -hold names its cells hold*, the delay cells at the loads
    # (hold_delay_cells) <stage>_hold_*.
    if {[string match hold* $name] || [string match *_hold_* $name]} {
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

# Detailed placement and mirroring, with the clock tree's cells held where
# and as the tree put them on levels that ask for it (hold_clock_cells).
# Legalizing the tree repair's hold buffers moved 882 of the top's clock
# cells by up to 6.3 um in clock-3. With them held, mirroring after the last
# hold repair still flipped them, and a 13-pin tree net of 255 um took
# another Steiner tree on the moved pins: one branch came 45 ps later, and
# hold read -36.2 ps where the repair had left +10.0 ps (route-9).
# Once nets have routes, nothing is mirrored (mirror 0): in route-9's global
# route, each legalization mirrored about 28,000 cells, and the incremental
# route that followed laid all of their nets again, the long nets from the
# FIFOs to the port selectors partly on M2 and M3.
proc legalize {{mirror 1}} {
  global hold_clock_cells
  set held {}
  if {[info exists hold_clock_cells] && $hold_clock_cells} {
    foreach inst [block_insts] {
      if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          $inst setPlacementStatus LOCKED
          lappend held $inst
          break
        }
      }
    }
  }
  detailed_placement
  if {$mirror} {
    optimize_mirroring
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return [llength $held]
}

proc hold_endpoint_paths {margin} {
  return [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
}

# Hold repair gives up on some endpoints (RSZ-0064): in route-1 of the slice,
# ten input-port paths into flops on late leaves, down to -64.6 ps after the
# tree. Each of those gets a delay cell in front of its pin, a round at a
# time. An endpoint whose setup slack would fall below the margin with the
# smallest cell's delay at SS gets none, and is reported. Returns the number
# of cells inserted.
# With grt_parasitics set, the block is timed on the global route's
# parasitics and the cells of a round go in on placement estimates inside
# one incremental global route, so that the router lays the round's changed
# nets once rather than after each insertion (each insert_buffer on the global
# route's parasitics rerouted the dirty nets: route-15's first attempt).
proc hold_delay_cells {report prefix {grt_parasitics 0}} {
  global hold_margin_ps setup_margin_ps
  # Cells by their delay at SS, which setup pays, and at FF, which hold
  # gains. At SS: for the hold cells an upper bound of what one added in
  # trials on the routed slice, for BUFx2 the most that the leaf balancing
  # measured (24 ps). At FF: the smaller of rise and fall in the kit's FF
  # tables at 10 ps of input slew and their second load (0.72 fF, 2.88 fF
  # for BUFx2). Picked by the SS figure alone, as up to route-14, a cell gave
  # about half of what the round counted on, and route-14's routed ECO took
  # 4,740 cells in four rounds for 2,203 endpoints. The plain buffer serves
  # pins with little setup slack: at the slice's tree stage in route-5, three
  # scan inputs short of 3 to 6 ps of hold had under 40 ps of setup slack.
  set eco_hold_cells {BUFx2_ASAP7_75t_L 24 14 HB1xp67_ASAP7_75t_R 40 15 HB4xp67_ASAP7_75t_R 90 38}
  set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
  unset_dont_use $hold_cells
  set inserted 0
  set given_up [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    # The paths are read out first, since an inserted cell invalidates them.
    set shortfalls {}
    foreach path [hold_endpoint_paths $hold_margin_ps] {
      lappend shortfalls [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    # Setup slacks are read before any cell goes in, so that the round times
    # the block once: on global-route parasitics each timing update after an
    # insertion routes the changed nets again.
    set setups [dict create]
    foreach {name hold} $shortfalls {
      dict set setups $name [get_property [get_pins $name] slack_max]
    }
    set added 0
    if {$grt_parasitics} {
      estimate_parasitics -placement
      global_route -start_incremental
    }
    foreach {name hold} $shortfalls {
      if {[dict exists $given_up $name]} {
        continue
      }
      set shortfall [expr {$hold_margin_ps - $hold}]
      set setup [dict get $setups $name]
      # The smallest cell that covers the shortfall at FF within the setup
      # slack at SS, else as many of the largest in a row as cover it and
      # fit, else the largest single cell that fits; a later round adds more.
      set cell ""
      set count 1
      foreach {candidate slow fast} $eco_hold_cells {
        if {$setup - $slow < $setup_margin_ps} {
          break
        }
        set cell $candidate
        if {$fast >= $shortfall} {
          set count 1
          break
        }
        set count [expr {min(int(ceil(double($shortfall) / $fast)), int(($setup - $setup_margin_ps) / $slow))}]
      }
      if {$cell eq ""} {
        dict set given_up $name [format "hold slack %.1f ps, setup slack %.1f ps" $hold $setup]
        continue
      }
      for {set n 1} {$n <= $count} {incr n} {
        incr inserted
        incr added
        # The cell stands at its load, so that it drives one short wire: route-13's
        # routed ECO, whose repair_timing -hold put its cells at the drivers,
        # left 311 of them over the slew limit on routed nets.
        set location {}
        # At the pin itself, not the instance's origin: a FIFO macro's write
        # data pins stand 33 um from its origin.
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        if {$iterm ne "NULL" && $iterm ne ""} {
          lassign [$iterm getAvgXY] found x y
          if {$found} {
            set location [list -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
          }
        }
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] {*}$location \
          -buffer_name ${prefix}_hold_$inserted -net_name ${prefix}_hold_net_$inserted
      }
    }
    if {$grt_parasitics} {
      global_route -end_incremental
      estimate_parasitics -global_routing
    }
    puts $report [format "round %d: %d delay cells" $round $added]
    flush $report
    if {$added == 0} {
      break
    }
  }
  set_dont_use $hold_cells
  dict for {name reason} $given_up {
    puts $report "no delay cell at $name: $reason"
  }
  return $inserted
}
