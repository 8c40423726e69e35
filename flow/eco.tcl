source [file dirname [info script]]/eco_common.tcl

load_design_corners $out/5_route.odb {SS FF}
set ::clock_tree_built 1
flow_setup $::env(SDC_FILE)
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment

# Placement estimates first, then the routed stage's SPEF over them: repair
# then times every untouched net on its extraction and each net that it
# changes on a placement estimate. With the SPEF alone, route-5's top ECO
# timed its new nets on their pin loads only (EST-0027). The SPEF is read as
# the routed stage wrote it, not extracted again.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out/5_route.spef
}
remeasure_port_budgets

# Master, place, orientation and the net on each pin, by instance.
proc cell_states {} {
  set states [dict create]
  foreach inst [block_insts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Wires that the detailed route laid far longer than their placement
# estimate, through the channels between the macros on the lower layers,
# stay over the slew limit after repair_design, which buffers a net by its
# own estimate of the wire: route-17's ECO left 6 such pins, worst
# wire8497/A at 484 ps against 320 ps, whose 2-pin net runs 70 um up the
# channel between two payload macros with 44 fF of routed wire. Each signal
# net with a load pin over the limit on the routed parasitics takes a
# buffer for its loads over the limit, half way between its driver and
# them, a round at a time; a tie cell's net takes a tie cell at each such
# load instead. Clock nets are left to the tree.
set wire_split_cell BUFx6f_ASAP7_75t_L
proc split_slow_wires {report prefix} {
  global wire_split_cell
  set inserted 0
  for {set round 1} {$round <= 3} {incr round} {
    tee -quiet -variable text {report_check_types -max_slew -violators}
    set over [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text] {
      set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
      if {[llength $sta_pin] != 1} {
        error "split_slow_wires: the slew report names $pin, which is no pin"
      }
      set iterm [sta::sta_to_db_pin $sta_pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        # A driver over the limit: its loads 20 um or more away.
        lassign [$iterm getAvgXY] found dx dy
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lassign [$load getAvgXY] found lx ly
            if {abs($lx - $dx) + abs($ly - $dy) >= [ord::microns_to_dbu 20.0]} {
              dict lappend over [$net getName] $load
            }
          }
        }
      } else {
        dict lappend over [$net getName] $iterm
      }
    }
    set added 0
    dict for {name loads} $over {
      set net [[ord::get_db_block] findNet $name]
      set driver ""
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
          set driver $it
        }
      }
      if {$driver eq ""} {
        puts $report "no wire buffer on $name: no driving cell pin"
        continue
      }
      # A tie cell's net is constant, and a buffer on it would only carry
      # the constant further: each load over the limit takes a tie cell of
      # its own beside it, which the legalization below places.
      set tie_master [[$driver getInst] getMaster]
      if {[string match TIE* [$tie_master getName]]} {
        set block [ord::get_db_block]
        foreach load [lsort -unique $loads] {
          incr inserted
          incr added
          lassign [$load getAvgXY] found x y
          set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$inserted]
          set tie_net [odb::dbNet_create $block ${prefix}_tie_net_$inserted]
          [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
          $load disconnect
          $load connect $tie_net
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          puts $report [format "tie cell %s_tie_%d on %s for %s/%s" $prefix $inserted $name \
            [[$load getInst] getName] [[$load getMTerm] getName]]
        }
        global_connect
        continue
      }
      set pins {}
      set sx 0
      set sy 0
      foreach load [lsort -unique $loads] {
        lassign [$load getAvgXY] found x y
        incr sx $x
        incr sy $y
        lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
      set n [llength $pins]
      lassign [$driver getAvgXY] found dx dy
      set x [ord::dbu_to_microns [expr {($dx + $sx / $n) / 2}]]
      set y [ord::dbu_to_microns [expr {($dy + $sy / $n) / 2}]]
      incr inserted
      incr added
      insert_buffer -buffer_cell $wire_split_cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_split_$inserted -net_name ${prefix}_split_net_$inserted
      puts $report [format "wire buffer %s_split_%d on %s for %d loads at (%.1f, %.1f)" $prefix $inserted $name $n $x $y]
    }
    puts $report [format "wire split round %d: %d buffers" $round $added]
    flush $report
    if {$added == 0} {
      break
    }
  }
  return $inserted
}

set report [open $out/reports/eco_summary.txt w]
puts $report [eco_figures before]
flush $report

# REPAIR
set before [cell_states]
global_route -start_incremental
repair_design_margin
split_slow_wires $report eco
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
# A level may repair hold in the ECO with delay cells at the loads alone
# (eco_hold_at_loads): repair_timing -hold puts its cells at the drivers,
# where on routed long nets they drive the whole wire (route-13: 311 hold
# cells over the slew limit after the ECO's route, setup -554.2 ps).
if {![info exists eco_hold_at_loads] || !$eco_hold_at_loads} {
  repair_hold
}
hold_delay_cells $report eco
puts $report [eco_figures "after repair"]

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized
# cells move. Route-5's top ECO locked every placed cell before repair, and
# its 568 resized cells kept their places: 117 overlaps, found only by the
# final stage's check.
set locked {}
foreach inst [block_insts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE
# A net loses its wires when one of its pins is new, gone, moved or on
# another master, or when a pin joined or left it (a buffer's input, a
# swapped pin). Every other net keeps its routing. A cell that kept its
# master and place but had a pin moved to another net touches only the two
# nets of that pin: route-16's slice ECO took every net of such a cell,
# so a hold buffer at a register's D pin also unrouted the register's clock
# leaf and scan-enable nets (3,069 nets, 359 of them clock nets, for 286
# cells), and the ECO's route ended with 384 violations against the supply
# rails and clock wires.
set after [cell_states]
set block [ord::get_db_block]
set changed [dict create added 0 removed 0 resized 0 moved 0 rewired 0]
set touched [dict create]
dict for {name state} $after {
  lassign $state master location orient nets
  set old_nets {}
  if {![dict exists $before $name]} {
    dict incr changed added
  } else {
    lassign [dict get $before $name] old_master old_location old_orient old_nets
    if {$old_master ne $master} {
      dict incr changed resized
    } elseif {$old_location ne $location || $old_orient ne $orient} {
      dict incr changed moved
    } elseif {$old_nets ne $nets} {
      dict incr changed rewired
      foreach old_net $old_nets net $nets {
        if {$old_net ne $net} {
          dict set touched $old_net 1
          dict set touched $net 1
        }
      }
      continue
    } else {
      continue
    }
  }
  foreach net [concat $old_nets $nets] {
    dict set touched $net 1
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    dict incr changed removed
    foreach net [lindex $state 3] {
      dict set touched $net 1
    }
  }
}
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr signal_nets
  }
}

# The routed wires fill the global router's grid, so overflow is allowed
# here and left to the detailed router after 10 rounds. Route-6's top ECO
# spent 38 minutes in the default 50 rounds and still ended congested.
global_route -end_incremental -allow_congestion -congestion_iterations 10
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "[llength $unguided] nets have no guides after the incremental global route, first [lindex $unguided 0]"
}
puts $report [format "cells added %d, removed %d, resized %d, moved %d, rewired %d; nets routed again %d, nets that keep their wires %d" \
  [dict get $changed added] [dict get $changed removed] [dict get $changed resized] \
  [dict get $changed moved] [dict get $changed rewired] $unrouted [expr {$signal_nets - $unrouted}]]
close $report
write_stage 5_eco_guides
