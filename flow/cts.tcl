source [file dirname [info script]]/route_common.tcl
source $flow_dir/scan_order.tcl
source $flow_dir/clock_balance.tcl

load_design_corners $out/3_place.odb {SS FF}
flow_setup $::env(SDC_FILE)
estimate_parasitics -placement

# TREE WALKS
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The first net upstream of the tree's buffers and inverters: the clock port's
# net or a clock gate's output.
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# MACRO AND BLOCK CLOCK PINS
# The tree builder gives macros and blocks a tree of their own, balanced to
# the flops. Where the level's settings say so, their clock pins are taken off
# the net here instead and hung on the register tree after it is balanced:
# a hard block so that its own tree delay, from its view, brings its flops to
# the registers' target, and a macro named in early_clock_masters that many
# ps ahead of the target.
if {![info exists view_balanced_blocks]} {
  set view_balanced_blocks {}
}
if {![info exists early_clock_masters]} {
  set early_clock_masters {}
}
set balanced {}
foreach inst [block_insts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk core_clk}} {
      continue
    }
    if {[dict exists $early_clock_masters [$master getName]]} {
      lappend balanced [list $iterm [$iterm getNet] [dict get $early_clock_masters [$master getName]]]
      $iterm disconnect
    } elseif {[$master getName] in $view_balanced_blocks} {
      lappend balanced [list $iterm [$iterm getNet] ""]
      $iterm disconnect
    }
  }
}
puts "macro and block clock pins detached: [llength $balanced]"

# CLOCK ROOTS
# A level with a clock spine builds its root and trunk first, and the tree
# builder then starts from the spine's taps.
set clock_roots {}
if {[info exists clock_spine]} {
  source $flow_dir/clock_spine.tcl
  lappend clock_roots {*}$spine_taps {*}$spine_gate_taps
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    if {![info exists clock_spine] || [$net getName] ne "core_clk"} {
      lappend clock_roots [$net getName]
    }
  }
}

# CLOCK TREE
# The builder is given its nets: the roots and every clock gate's output.
# Left to find them itself, it balanced the gated branches against the free
# registers with a chain of nine delay buffers ahead of the whole register
# tree (220 ps of the slice's 566 ps at SS). Given them, it hangs the gates
# high and delays the free registers by two (63 ps). Hung after the tree by
# timing instead, the gates could not be reached early enough from the pin,
# 115 um away, and their registers came 100 ps late.
set gated_nets {}
foreach inst [block_insts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
puts "tree nets: [llength $clock_roots] roots ([join $clock_roots {, }]), [llength $gated_nets] clock gate outputs"
repair_clock_inverters
set ndr_args {}
if {[info exists clock_ndr]} {
  set ndr_args [list -apply_ndr $clock_ndr]
}
clock_tree_synthesis -root_buf [lvt_cell BUFx12] -buf_list [lmap size {BUFx4 BUFx8 BUFx12} {lvt_cell $size}] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$ndr_args \
  -clk_nets [join [concat $clock_roots $gated_nets] " "]

# LEAF BALANCING
# Macros, blocks and register leaves are all brought to one arrival, the
# point of the register leaves' arrivals that the leaf balancing names. The
# leaves come first: balanced after the trunks, they left the FIFO macros
# within 20 ps of the realignment registers that write them, and hold repair
# then took 2,571 of the macros' write data pins.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
buffer_distant_sinks $clock_leaf_reach [lvt_cell BUFx4]
if {[info exists clock_net_span]} {
  bound_tree_spans $clock_net_span [lvt_cell BUFx12]
  estimate_parasitics -placement
}

# Trunks take trunk_first ps for their first buffer and trunk_slope a
# micron, until a built trunk shows its own.
set trunk_slope 0.8
set trunk_first 30.0
set trunk_tolerance 15.0

# MACROS AND BLOCKS
# A hard block's flops sit behind its own tree, whose delay its timing view
# gives as the clock pin's max_clock_tree_path. Its pin is hung where the
# tree's delay plus the block's own meets the registers' target arrival. Left
# to the tree builder, the blocks' delay went into a chain of delay buffers
# ahead of every register leaf.
proc view_clock_delay {block pin} {
  set file [open [block_view $block lib SS]]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set arc [string first max_clock_tree_path $text $start]
  if {$start < 0 || $arc < 0 || ![regexp -start $arc {cell_rise[^v]*values\("([0-9.]+)"\)} $text -> delay]} {
    error "no max_clock_tree_path for the pin $pin in the view of $block"
  }
  return $delay
}

# A pin's location, or its cell's centre where the pin has no shape to give.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# CLOCK CELLS AT A POINT
# The tap delay chains of a branch point and the first buffers of the trunks
# hung on it are spread along the strip, clock_point_spread um apart in
# height, one above and the next below the point. Placed at the point, 17
# BUFx12 of route-9's input-strip branch at tap 1 stood in one 15 by 20 um
# tile, and sign-off's static drop on VDD peaked there at 1.85% against the
# top's 1.5%, 9 of its 11.5 mV between M3 and the M1 rails. A cell keeps its
# offset when its trunk is built again.
set point_cells [dict create]
set cell_offsets [dict create]
proc spread_point {x y name} {
  global clock_point_spread point_cells cell_offsets
  if {![info exists clock_point_spread] || $clock_point_spread <= 0} {
    return [list $x $y]
  }
  if {![dict exists $cell_offsets $name]} {
    # Cells within one 20 um square count as one point: a branch's free and
    # gated buffers stand on neighbouring sites.
    set bin [dbu 20.0]
    set key "[expr {int($x) / $bin}],[expr {int($y) / $bin}]"
    set count [expr {[dict exists $point_cells $key] ? [dict get $point_cells $key] + 1 : 1}]
    dict set point_cells $key $count
    dict set cell_offsets $name [expr {($count % 2 ? 1 : -1) * (($count + 1) / 2) * [dbu $clock_point_spread]}]
  }
  return [list $x [expr {$y + [dict get $cell_offsets $name]}]]
}

# TAP BALANCING
# The builder balances each tree on its own, and neither the quarters' free
# registers nor a quarter's gated registers against its free ones came out
# alike: the gated branches were 150 to 250 ps late, and the leaf balancing
# ended 268.6 ps off. Each free and each gated branch takes a chain of BUFx12
# between its spine buffer and its tree, so that the means of its registers
# meet one arrival. A slice hangs on its tap ahead of those chains, so the
# arrival is also no earlier than the slice's pin can be reached from the tap
# plus the slice's own tree delay from its view.
proc branch_of {net branches} {
  while {[$net getName] ni $branches} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
  return [$net getName]
}

# A block may hang later than the registers' target by its entry in
# block_pin_late (ps, by instance), a useful skew toward its inputs.
proc block_late {iterm} {
  global block_pin_late
  set name [[$iterm getInst] getName]
  if {[info exists block_pin_late] && [dict exists $block_pin_late $name]} {
    return [dict get $block_pin_late $name]
  }
  return 0.0
}

if {[info exists clock_spine]} {
  set branch_sums [dict create]
  foreach leaf [register_leaves core_clk] {
    lassign $leaf inst sinks
    set gate [gate_above [input_iterm $inst]]
    if {$gate eq ""} {
      set branch [branch_of [[input_iterm $inst] getNet] $spine_taps]
    } else {
      set branch [branch_of [[$gate findITerm CLK] getNet] $spine_gate_taps]
    }
    if {$branch ne ""} {
      dict lappend branch_sums $branch [expr {[mean_arrival $sinks] * [llength $sinks]}] [llength $sinks]
    }
  }
  set branch_means [dict create]
  dict for {branch values} $branch_sums {
    set sum 0.0
    set count 0
    foreach {weighted sinks} $values {
      set sum [expr {$sum + $weighted}]
      incr count $sinks
    }
    dict set branch_means $branch [expr {$sum / $count}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $branch_means]]

  # Slices, each from the tap nearest its pin
  foreach entry $balanced {
    lassign $entry iterm root early
    if {$early ne ""} {
      continue
    }
    lassign [pin_location $iterm] x y
    set nearest ""
    foreach tap $spine_tap_nets {
      lassign [[net_driver [$block findNet $tap]] getAvgXY] found tap_x tap_y
      set distance [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $tap $distance]
      }
    }
    lassign $nearest tap distance
    set tap_arrival [pin_arrival [net_driver [$block findNet $tap]]]
    set delay [view_clock_delay [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    set need [expr {$tap_arrival + $trunk_first + $distance * $trunk_slope + $delay + $slice_lead_margin - [block_late $iterm]}]
    puts [format "tap %s: %s needs the registers at %.1f ps (tap at %.1f ps, %.1f um, view %.1f ps)" \
      $tap [[$iterm getInst] getName] $need $tap_arrival $distance $delay]
    set latest [expr {max($latest, $need)}]
  }

  set tap_step 24.0
  dict for {branch mean} $branch_means {
    set stages [expr {int(($latest - $mean) / $tap_step + 0.5)}]
    puts [format "branch %s: registers at %.1f ps, %d delay buffers toward %.1f ps" $branch $mean $stages $latest]
    set net [$block findNet $branch]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    lassign [[net_driver $net] getAvgXY] found x y
    set probe [lindex $pins 0]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      lassign [spread_point $x $y clkbuf_tapdelay_${stage}_$branch] spread_x spread_y
      insert_buffer -buffer_cell [lvt_cell BUFx12] -load_pins $pins -location [list [microns $spread_x] [microns $spread_y]] \
        -buffer_name clkbuf_tapdelay_${stage}_$branch -net_name clknet_tapdelay_${stage}_$branch
      set buffer [[net_driver [[sta::sta_to_db_pin $probe] getNet]] getInst]
      [[output_iterm $buffer] getNet] setSigType CLOCK
      set probe [get_pins "[$buffer getName]/A"]
      set pins $probe
    }
  }
  estimate_parasitics -placement
}
if {[info exists leaf_balance]} {
  set register_target [register_target [lindex $leaf_balance 0] [lindex $leaf_balance 3]]
  puts [format "register target %.1f ps" $register_target]
  balance_register_leaves {*}$leaf_balance $register_target
} elseif {[llength $balanced] > 0} {
  error "blocks balanced by their views need the leaf balancing's target"
}

# A trunk starts with a trunk_buffer at its tap, so that the tree sees one
# buffer input there, has another every trunk_step um or less along the path
# from the tap, and ends with one beside the pin, legalized after. Unbuffered
# at the tap, the trunks of the macros and slices slowed the tree above them
# by about 50 ps. A memory's clock pin loads 25 fF, and its last 64 um of
# trunk wire gave it 152 ps of slew at SS.
proc trunk {net from_x from_y to_x to_y name} {
  global trunk_step trunk_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lvt_cell $trunk_buffer]]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {max(1, int(ceil([microns $length] / $trunk_step)))}]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    set rise [expr {abs($to_y - $from_y)}]
    if {$along <= $rise} {
      set x $from_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * $along}]
    } else {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($along - $rise)}]
      set y $to_y
    }
    if {$stage == 0} {
      lassign [spread_point $x $y clkbuf_trunk_${name}_0] x y
    }
    set buffer [odb::dbInst_create $block $master clkbuf_trunk_${name}_$stage]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_trunk_${name}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  return $net
}

proc remove_trunk {name} {
  set block [ord::get_db_block]
  foreach inst [block_insts] {
    if {[string match clkbuf_trunk_${name}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match clknet_trunk_${name}_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Taps: the outputs of the tree's buffers and of the port's input buffers.
proc clock_taps {root} {
  set taps {}
  foreach buffer [block_insts] {
    if {![regexp {^(clkbuf|wire)} [$buffer getName]] || [string match clkbuf_trunk_* [$buffer getName]]} {
      continue
    }
    set output [output_iterm $buffer]
    if {$output eq "" || [$output getNet] eq "NULL" || [clock_root [$output getNet]] ne $root} {
      continue
    }
    lassign [$output getAvgXY] found x y
    lappend taps [list [$output getNet] [pin_arrival $output] $x $y]
  }
  return $taps
}

proc best_tap {taps x y target slope} {
  global trunk_first
  set best ""
  set best_error 1e18
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {$arrival eq ""} {
      error "the tap [$net getName] has no arrival"
    }
    set distance [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set error [expr {abs($arrival + $trunk_first + $distance * $slope - $target)}]
    if {$error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  return $best
}


# ROOT LEAD
# A block whose pin lies far from the root can miss its target from every
# tap: in route-4, slice 3's pin was reached 285 ps late from the earliest
# tap, on a trunk of about 0.6 ps a micron. Where a block's target lies
# before what its trunk from the root's first buffer can give, a chain of
# buffers is put between that buffer and the rest of the tree, so that the
# registers, and with them every target, come that much later, while the
# blocks' trunks still leave from ahead of the chain. The chain's first
# buffer gives the delay of one, the rest is added by that measure and
# topped up until the registers' target has moved by the lead.
set lead_net_name ""
proc root_lead {root targets slope margin} {
  global trunk_first
  set taps [clock_taps $root]
  set first ""
  foreach tap $taps {
    if {$first eq "" || [lindex $tap 1] < [lindex $first 1]} {
      set first $tap
    }
  }
  lassign $first net arrival tap_x tap_y
  set lead 0.0
  foreach entry $targets {
    lassign $entry iterm target
    lassign [pin_location $iterm] x y
    set distance [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set need [expr {$arrival + $trunk_first + $distance * $slope - $target}]
    puts [format "root lead: %s needs %.1f ps (%.1f um from %s)" [[$iterm getInst] getName] $need $distance [$net getName]]
    set lead [expr {max($lead, $need)}]
  }
  if {$lead <= 0} {
    return [list $net 0.0]
  }
  set lead [expr {$lead + $margin}]
  return [list $net $lead]
}

proc insert_root_chain {net lead clock percentile cell} {
  set before [register_target $clock $percentile]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [[net_driver $net] getAvgXY] found x y
  set location [list [microns $x] [microns $y]]
  # insert_buffer may number the names that it is given, so each new buffer
  # is found as the driver of a pin that it now drives.
  set probe [lindex $loads 0]
  set stages 0
  set moved 0.0
  set pins $loads
  # The first buffer shows the delay of one, and the rest of the chain is
  # added by that measure, then topped up.
  while {$moved < $lead && $stages < 24} {
    set count 1
    if {$stages > 0} {
      set count [expr {max(1, int(($lead - $moved) / max(5.0, $moved / $stages)))}]
    }
    for {set added 0} {$added < $count} {incr added} {
      incr stages
      insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name clkbuf_lead_$stages -net_name clknet_lead_$stages
      set iterm [sta::sta_to_db_pin $probe]
      set buffer [[net_driver [$iterm getNet]] getInst]
      [$iterm getNet] setSigType CLOCK
      set input ""
      foreach pin_iterm [$buffer getITerms] {
        if {[$pin_iterm isInputSignal]} {
          set input $pin_iterm
        }
      }
      set probe [get_pins "[$buffer getName]/[[$input getMTerm] getName]"]
      set pins $probe
    }
    estimate_parasitics -placement
    set moved [expr {[register_target $clock $percentile] - $before}]
  }
  puts [format "root lead: %d buffers move the registers by %.1f ps against %.1f ps" $stages $moved $lead]
  return $moved
}

# LATE CLOCK GATES
# A gate whose registers are still late as a whole after the leaf balancing
# found no net near enough to move to: at the top, the realignment gates of
# two FIFO groups stayed 215 ps late. Such a gate comes off its net and
# hangs like a memory, its own delay and its tree's ahead of the target.
# The slice has no tap early enough for its gates, whose registers then came
# 100 ps late, so a level asks for this with hang_late_gates.
if {[info exists leaf_balance] && [info exists hang_late_gates]} {
  set gate_sums [dict create]
  foreach leaf [register_leaves [lindex $leaf_balance 0]] {
    lassign $leaf inst sinks
    set gate [gate_above [input_iterm $inst]]
    if {$gate ne ""} {
      dict lappend gate_sums [$gate getName] [expr {[mean_arrival $sinks] * [llength $sinks]}] [llength $sinks]
    }
  }
  set late_gates 0
  dict for {name values} $gate_sums {
    set sum 0.0
    set count 0
    foreach {weighted sinks} $values {
      set sum [expr {$sum + $weighted}]
      incr count $sinks
    }
    set mean [expr {$sum / $count}]
    if {$mean - $register_target > $trunk_tolerance} {
      set clock_pin [[[ord::get_db_block] findInst $name] findITerm CLK]
      set root [[ord::get_db_block] findNet [clock_root [$clock_pin getNet]]]
      lappend balanced [list $clock_pin $root [expr {$mean - [pin_arrival $clock_pin]}]]
      $clock_pin disconnect
      incr late_gates
    }
  }
  puts "late clock gates hung by timing: $late_gates"
}

if {[info exists root_lead] && [llength $balanced] > 0} {
  lassign $root_lead lead_slope lead_margin lead_cell
  set targets {}
  set lead_root ""
  foreach entry $balanced {
    lassign $entry iterm root early
    if {$early eq ""} {
      set delay [view_clock_delay [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
      lappend targets [list $iterm [expr {$register_target - $delay + [block_late $iterm]}]]
      set lead_root [$root getName]
    }
  }
  set lead 0.0
  if {$lead_root ne ""} {
    lassign [root_lead $lead_root $targets $lead_slope $lead_margin] lead_net lead
  }
  if {$lead > 0} {
    set lead_net_name [$lead_net getName]
  }
  if {$lead > 0} {
    set moved [insert_root_chain $lead_net $lead [lindex $leaf_balance 0] [lindex $leaf_balance 3] [lvt_cell $lead_cell]]
    set register_target [register_target [lindex $leaf_balance 0] [lindex $leaf_balance 3]]
    puts [format "register target %.1f ps after the root lead" $register_target]
  }
}

# HUNG PINS
# Every pin gets its tap and trunk in one pass, with the trunk's delay taken
# as trunk_first for its first buffer and trunk_slope a micron. The timer is
# then updated once, and a late pin gets its tap again with the delay per
# micron that its trunk showed. Early pins get BUFx2 delay buffers last.
set plans {}
set taps [dict create]
foreach entry $balanced {
  lassign $entry iterm root early
  set name [regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]
  if {$early eq ""} {
    set delay [view_clock_delay [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
  } else {
    set delay $early
  }
  if {![dict exists $taps [$root getName]]} {
    dict set taps [$root getName] [clock_taps [$root getName]]
  }
  set candidates [dict get $taps [$root getName]]
  # The root and its lead chain serve the blocks. A macro hung there took a
  # trunk of 812 um in a trial, and delay buffers after it.
  if {$early ne ""} {
    set kept {}
    foreach tap [dict get $taps [$root getName]] {
      set tap_name [[lindex $tap 0] getName]
      if {![string match clknet_lead_* $tap_name] && $tap_name ne $lead_net_name} {
        lappend kept $tap
      }
    }
    set candidates $kept
  }
  # At the top, only taps within max_hang of the pin serve it. In trials,
  # macros took taps up to 625 um away in other quarters, and two slices the
  # root, 361 um away, where the error of the trunk's estimate was smallest.
  if {[info exists clock_spine]} {
    set max_hang [lindex $leaf_balance 8]
    lassign [pin_location $iterm] x y
    set near {}
    foreach tap $candidates {
      lassign $tap net arrival tap_x tap_y
      if {[microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]] <= $max_hang} {
        lappend near $tap
      }
    }
    if {[llength $near] > 0} {
      set candidates $near
    }
  }
  if {[llength $candidates] == 0} {
    error "no tap on [$root getName] for [[$iterm getInst] getName]"
  }
  set late [expr {$early eq "" ? [block_late $iterm] : 0.0}]
  dict set plans $name [list $iterm $candidates [expr {$register_target - $delay + $late}] $trunk_slope]
}
# A level may bound the trunks that hang on one tap net (max_tap_trunks).
# Every tap net also clocks registers that the leaf balancing has already
# placed, and each trunk it takes slows them: route-18's top hung 16 FIFO
# header gates' trunks on one net of a branch's tap delay chain, whose next
# stage then took 103 ps at SS in place of about 50, and with a second such
# net the branch's 2,000 registers came about 300 ps after the others once
# routed (setup -85.7 ps and hold -87.2 ps after its detailed route, both on
# that branch). Slices are not bounded.
set tap_trunks [dict create]
proc open_taps {candidates early} {
  global max_tap_trunks tap_trunks
  if {![info exists max_tap_trunks] || $early eq ""} {
    return $candidates
  }
  set open {}
  foreach tap $candidates {
    set name [[lindex $tap 0] getName]
    if {![dict exists $tap_trunks $name] || [dict get $tap_trunks $name] < $max_tap_trunks} {
      lappend open $tap
    }
  }
  if {[llength $open] == 0} {
    error "every tap within reach holds $max_tap_trunks trunks"
  }
  return $open
}
set pending [dict keys $plans]
for {set attempt 1} {$attempt <= 2 && [llength $pending] > 0} {incr attempt} {
  set built {}
  foreach name $pending {
    lassign [dict get $plans $name] iterm candidates target slope
    lassign [pin_location $iterm] x y
    set early [lindex [lsearch -inline -index 0 $balanced $iterm] 2]
    lassign [best_tap [open_taps $candidates $early] $x $y $target $slope] net arrival tap_x tap_y
    if {$early ne ""} {
      dict incr tap_trunks [$net getName]
    }
    set distance [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    $iterm connect [trunk $net $tap_x $tap_y $x $y $name]
    lappend built [list $name [$net getName] $arrival $distance]
  }
  estimate_parasitics -placement
  set pending {}
  foreach entry $built {
    lassign $entry name tap arrival distance
    lassign [dict get $plans $name] iterm candidates target slope
    set reached [pin_arrival $iterm]
    puts [format "%s, try %d: tap %s at %.1f ps and %.1f um, pin at %.1f ps, target %.1f ps" \
      [[$iterm getInst] getName] $attempt $tap $arrival $distance $reached $target]
    if {$reached > $target + $trunk_tolerance && $distance >= 1.0 && $attempt < 2} {
      dict set plans $name [list $iterm $candidates $target [expr {max(0.3, ($reached - $arrival - $trunk_first) / $distance)}]]
      $iterm disconnect
      remove_trunk $name
      if {[lindex [lsearch -inline -index 0 $balanced $iterm] 2] ne ""} {
        dict incr tap_trunks $tap -1
      }
      lappend pending $name
    }
  }
}
set step [balance_step 23.0]
set delayed {}
dict for {name plan} $plans {
  lassign $plan iterm candidates target slope
  set stages [expr {int(($target - [pin_arrival $iterm]) / $step + 0.3)}]
  if {$stages > 0} {
    # The delay goes ahead of the trunk's last buffer. A BUFx2 driving a
    # memory's 25 fF clock pin itself took about 60 ps, and two memories of
    # the slice came 40 ps late.
    set delayed_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set last [[net_driver [$iterm getNet]] getInst]
    if {[string match clkbuf_trunk_* [$last getName]]} {
      set delayed_pin [$last getName]/A
    }
    lassign [pin_location $iterm] x y
    delay_pin $delayed_pin $stages [lvt_cell BUFx2] $x $y
    lappend delayed $name
  }
}
estimate_parasitics -placement

# A last round that only adds delay, for the leaves that the hung gates
# brought early: at the top, the registers of a realignment gate hung by
# timing came 81 ps early.
if {[info exists clock_spine]} {
  balance_register_leaves [lindex $leaf_balance 0] 1 {*}[lrange $leaf_balance 2 end] $register_target
}
dict for {name plan} $plans {
  lassign $plan iterm candidates target slope
  puts [format "%s: pin at %.1f ps, target %.1f ps%s" [[$iterm getInst] getName] [pin_arrival $iterm] $target \
    [expr {$name in $delayed ? ", with delay buffers" : ""}]]
}
# Nets that insert_buffer added to the tree come without a type, and the
# global router holds only clock nets to clock_layers.
foreach inst [block_insts] {
  if {[regexp {^(clkbuf|clkbalance|delaybuf|clkload)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
    set output [output_iterm $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      [$output getNet] setSigType CLOCK
    }
  }
}
# Only the spine's own nets keep its rule: insert_buffer passes a net's rule
# to the net that it adds below it, and route-8 kept 54 rect-only violations
# on the tap delay chains that took it so.
if {[info exists clock_spine]} {
  set plain_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![string match clknet_spine_* [$net getName]]} {
      $net setNonDefaultRule NULL
      incr plain_nets
    }
  }
  puts "clock nets given back the plain rule: $plain_nets"
}
detailed_placement

# SCAN ORDER
# The chain report is rewritten with the new order. The timing repair runs
# in a session of its own, which reads the restitched netlist afresh.
order_chains_by_leaf
global_connect
write_stage 4_cts_tree

