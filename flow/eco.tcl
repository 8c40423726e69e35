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
# The incremental global route takes the routed wires for blockages: on
# route-18's routed slice it counted 2,350,812 free tracks in the block's
# cells with the wires in place and 3,268,232 without them. A level whose
# ECO routes every net again from its guides may therefore remove the wires
# before that route (eco_unwire_first): the new nets then take their guides
# on a grid that holds no other net, and the detailed router, which lays
# every net again, settles the crowding. The routed stage's SPEF stays on
# the nets that keep their pins.
set before [cell_states]
if {[info exists eco_unwire_first] && $eco_unwire_first} {
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts $report "every net's wires removed before the incremental global route: $unwired nets"
  flush $report
}
set before_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
  dict set before_nets [$net getName] 1
}
global_route -start_incremental

# CHANGED NETS
# A net loses its wires when one of its pins is new, gone, moved or on
# another master, or when a pin joined or left it (a buffer's input, a
# swapped pin). Every other net keeps its routing. A cell that kept its
# master and place but had a pin moved to another net touches only the two
# nets of that pin: route-16's slice ECO took every net of such a cell,
# so a hold buffer at a register's D pin also unrouted the register's clock
# leaf and scan-enable nets (3,069 nets, 359 of them clock nets, for 286
# cells), and the ECO's route ended with 384 violations against the supply
# rails and clock wires.
# Returns the counts of added, removed, resized, moved and rewired cells
# and the names of the nets so changed, from two cell_states.
proc eco_changes {before after} {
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
  return [list $changed $touched]
}

# How far legalization took the new and resized cells from where the repair
# put them.
proc report_displacement {report wanted} {
  set block [ord::get_db_block]
  set moves {}
  dict for {name location} $wanted {
    set inst [$block findInst $name]
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    lappend moves [list [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] $name]
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  set over5 0
  set over20 0
  set total 0.0
  foreach move $moves {
    set d [lindex $move 0]
    set total [expr {$total + $d}]
    if {$d > 5.0} {
      incr over5
    }
    if {$d > 20.0} {
      incr over20
    }
  }
  set n [llength $moves]
  puts $report [format "legalization moved %d new and resized cells: mean %.2f um, %d over 5 um, %d over 20 um, worst %s" \
    $n [expr {$n ? $total / $n : 0.0}] $over5 $over20 \
    [expr {$n ? [format "%.1f um (%s)" {*}[lindex $moves 0]] : "none"}]]
  flush $report
}

# LEGALIZATION
# Cells that kept their master and place since the pass began are locked,
# so that only new and resized cells move. Route-5's top ECO locked every
# placed cell before repair, and its 568 resized cells kept their places:
# 117 overlaps, found only by the final stage's check.
proc eco_legalize {report pass_start} {
  set locked {}
  set wanted [dict create]
  foreach inst [block_insts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $pass_start $name]
        && [lrange [dict get $pass_start $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dict set wanted $name [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  report_displacement $report $wanted
}

# Legalization moves cells without touching their nets' estimates, so the
# block is estimated again after it, and the routed stage's SPEF is read over
# the estimate for the nets that the stage has not changed. A changed net
# keeps its estimate: its SPEF entry is the old wire with its old pins, and
# read over every net, route-20's slice ECO showed 14 pins over the slew
# limit after its first legalization, on nets that the repair had split and
# whose estimate alone had none.
proc eco_timing_again {report before} {
  global out flow_dir
  lassign [eco_changes $before [cell_states]] changed touched
  set names [open $out/eco_changed_nets.txt w]
  puts $names [join [dict keys $touched] "\n"]
  close $names
  puts $report [exec python3 $flow_dir/spef_without.py $out/5_route.spef $out/eco_changed_nets.txt $out/5_eco_unchanged.spef]
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $out/5_eco_unchanged.spef
  }
  remeasure_port_budgets
}

# OpenROAD's repair_design estimates every net again, over the SPEF that was
# read: on route-20's slice, a session on the ECO's result read hold -26.5 ps
# (3 endpoints) with the SPEF on its unchanged nets and +10.2 ps after a
# repair_design that changed nothing. Up to route-20, the whole ECO therefore
# repaired the slew, setup and hold of a block timed on placement estimates
# alone, and its figures after repair were of that estimate (route-18's
# slice +10.1 ps there, +1.1 ps once routed; route-19's top -45.1 ps there,
# -402.9 ps once routed). So the SPEF of the unchanged nets is read again
# after each repair command that estimates, and the wire split and the
# delay cells, which only time, work on it. Legalization then moves the new
# cells (up to 15.8 um on route-20's slice), so each pass is timed again on
# the legal places, and the next pass repairs what that leaves (eco_passes,
# three by default: on a copy of route-20's slice, the first pass's hold of
# +10.1 ps at the cells' pins read -10.2 ps on their legal places, the
# second's -3.5 ps, each on one endpoint).
set passes [expr {[info exists eco_passes] ? $eco_passes : 3}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  set pass_start [cell_states]
  repair_design_margin
  eco_timing_again $report $before
  if {$pass == 1} {
    split_slow_wires $report eco
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
    # A level may repair hold in the ECO with delay cells at the loads alone
    # (eco_hold_at_loads): repair_timing -hold puts its cells at the drivers,
    # where on routed long nets they drive the whole wire (route-13: 311 hold
    # cells over the slew limit after the ECO's route, setup -554.2 ps).
    if {![info exists eco_hold_at_loads] || !$eco_hold_at_loads} {
      repair_hold
    }
    eco_timing_again $report $before
  }
  hold_delay_cells $report [expr {$pass == 1 ? "eco" : "eco$pass"}]
  puts $report [eco_figures "pass $pass, after repair"]
  flush $report
  eco_legalize $report $pass_start
  eco_timing_again $report $before
  puts $report [eco_figures "pass $pass, after legalization"]
  flush $report
}

# NETS TO ROUTE
# The nets changed since the stage began lose their wires and take new
# guides; every other net keeps its routing.
set block [ord::get_db_block]
lassign [eco_changes $before [cell_states]] changed touched
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  # A net that had wires, or lost them with the rest before the repair.
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  } elseif {[info exists eco_unwire_first] && $eco_unwire_first && [dict exists $before_nets $name]} {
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
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $out/reports/5_eco_incremental.rpt

# The new guides of the nets routed again against their pins' bounding
# boxes: a guide whose route, counted in the global router's cells that its
# boxes cover on any layer, runs one and a half times the box and 20 um
# longer is a detour.
proc report_detours {report names} {
  set block [ord::get_db_block]
  set detours {}
  set checked 0
  foreach name $names {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    incr checked
    set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set pitch ""
    foreach guide $guides {
      set rect [$guide getBox]
      set side [expr {min([$rect dx], [$rect dy])}]
      if {$side > 0 && ($pitch eq "" || $side < $pitch)} {
        set pitch $side
      }
    }
    set cells [dict create]
    foreach guide $guides {
      set rect [$guide getBox]
      for {set x [$rect xMin]} {$x < [$rect xMax]} {incr x $pitch} {
        for {set y [$rect yMin]} {$y < [$rect yMax]} {incr y $pitch} {
          dict set cells [expr {$x / $pitch}],[expr {$y / $pitch}] 1
        }
      }
    }
    set length_um [ord::dbu_to_microns [expr {([dict size $cells] - 1) * $pitch}]]
    set box_um [ord::dbu_to_microns $box]
    if {$length_um > 1.5 * $box_um + 20.0} {
      lappend detours [list [expr {$length_um - $box_um}] $length_um $box_um $name]
    }
  }
  set detours [lsort -real -decreasing -index 0 $detours]
  puts $report [format "guides of %d nets routed again: %d detours over one and a half times their pins' box and 20 um" \
    $checked [llength $detours]]
  foreach detour [lrange $detours 0 9] {
    puts $report [format "  guide %.1f um over a box of %.1f um: %s" {*}[lrange $detour 1 end]]
  }
  flush $report
}
report_detours $report [dict keys $touched]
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
if {[info exists eco_unwire_first] && $eco_unwire_first} {
  set kept_text "nets with new guides %d, the other %d nets keep the detailed route's guides; no net keeps its wires"
} else {
  set kept_text "nets routed again %d, nets that keep their wires %d"
}
puts $report [format "cells added %d, removed %d, resized %d, moved %d, rewired %d; $kept_text" \
  [dict get $changed added] [dict get $changed removed] [dict get $changed resized] \
  [dict get $changed moved] [dict get $changed rewired] $unrouted [expr {$signal_nets - $unrouted}]]
close $report
write_stage 5_eco_guides
