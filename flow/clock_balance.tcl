# LEAF BALANCING
# The tree builder's H-tree reaches its register leaves over branches of
# unequal depth and load: at the top its register leaves spread over 180 ps
# at SS. Each leaf is moved toward one target arrival, an early leaf by
# delay buffers ahead of it, a late one onto a new buffer driven from the net
# one or more levels further up. The last round only adds delay, so that no leaf is left
# early by a move that the timer has not seen.

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_buffer {inst} {
  return [regexp {^(clkbuf|clkbalance|delaybuf|wire|max_length)} [$inst getName]]
}

# The clock port that reaches the net through buffers and clock gates.
proc clock_port_of {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return [$net getName]
    }
    set net $next
  }
}

# Tree buffers that drive registers, with their register clock pins.
proc register_leaves {clock} {
  set leaves {}
  foreach inst [block_insts] {
    if {![regexp {^(clkbuf|clkbalance|delaybuf)} [$inst getName]]} {
      continue
    }
    set output [output_iterm $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set sinks {}
    foreach load [[$output getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend sinks [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    if {[llength $sinks] > 0 && [clock_port_of [$output getNet]] eq $clock} {
      lappend leaves [list $inst $sinks]
    }
  }
  return $leaves
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The net that the given number of tree buffers lies above the pin's net.
proc net_above {iterm levels} {
  set net [$iterm getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![tree_buffer [$driver getInst]]} {
      break
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
  return $net
}

# The mean delay of the balancing buffers placed so far, or the given step.
proc balance_step {step} {
  set delays {}
  foreach inst [block_insts] {
    if {[string match clkbalance_* [$inst getName]] && ![string match clkbalance_up_* [$inst getName]]} {
      set from [get_property [get_pins [$inst getName]/A] arrival_max_rise]
      set to [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lappend delays [expr {$to - $from}]
    }
  }
  if {[llength $delays] == 0} {
    return $step
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

proc delay_pin {pin stages cell x y} {
  global balance_count
  if {![info exists balance_count]} {
    set balance_count 0
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr balance_count
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [microns $x] [microns $y]] \
      -buffer_name clkbalance_$balance_count -net_name clknet_balance_$balance_count
  }
}

# Moves the pins onto a new buffer, at their centre, driven from the net.
proc move_up {net pins cell max_hang} {
  global balance_count
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  lassign [[net_driver $net] getAvgXY] found dx dy
  if {[microns [expr {abs($dx - $x) + abs($dy - $y)}]] > $max_hang} {
    return 0
  }
  # A net takes at most max_up_loads inputs: in route-5's first global route,
  # 60 moved leaves had hung their buffers on one BUFx12's net, and those
  # buffers' inputs saw 379 ps of slew.
  global max_up_loads
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {[info exists max_up_loads] && $loads >= $max_up_loads} {
    return 0
  }
  set block [ord::get_db_block]
  incr balance_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbalance_up_$balance_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_balance_up_$balance_count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  return [llength $pins]
}

# The clock gate above the pin's net, through tree buffers, if any.
proc gate_above {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![tree_buffer $inst]} {
      return ""
    }
    set net [[input_iterm $inst] getNet]
  }
}

# The given point, by register count, of the mean arrivals of the leaves
# that no clock gate feeds. The builder does not balance the gated branches
# against the rest, so they are moved to this target, never it to them.
proc register_target {clock percentile} {
  set offsets {}
  set count 0
  foreach leaf [register_leaves $clock] {
    lassign $leaf inst sinks
    if {[gate_above [input_iterm $inst]] ne ""} {
      continue
    }
    lappend offsets [list [mean_arrival $sinks] [llength $sinks]]
    incr count [llength $sinks]
  }
  set seen 0
  foreach entry [lsort -real -index 0 $offsets] {
    lassign $entry arrival sinks
    incr seen $sinks
    if {$seen >= $percentile * $count} {
      return $arrival
    }
  }
  return [lindex $entry 0]
}

proc balance_register_leaves {clock rounds tolerance percentile delay_cell delay_step clone_cell level_step max_hang target} {
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
      estimate_parasitics -placement
    }
    set offsets {}
    foreach leaf [register_leaves $clock] {
      lassign $leaf inst sinks
      lappend offsets [list $inst [mean_arrival $sinks] [llength $sinks]]
    }
    set step [balance_step $delay_step]
    set delayed 0
    set hung 0
    set worst 0.0
    set late {}
    foreach entry $offsets {
      lassign $entry inst arrival sinks
      set offset [expr {$arrival - $target}]
      set worst [expr {max($worst, abs($offset))}]
      set input [input_iterm $inst]
      if {$offset < -$tolerance} {
        set stages [expr {int(-$offset / $step + 0.3)}]
        if {$stages > 0} {
          lassign [$input getAvgXY] found x y
          delay_pin [$inst getName]/[[$input getMTerm] getName] $stages $delay_cell $x $y
          incr delayed
        }
      } elseif {$offset > $tolerance && $round < $rounds} {
        lappend late [list $input [expr {max(1, int(round($offset / $level_step)))}]]
      }
    }

    # Late leaves that share a net above, and lie in one 40 um square, are
    # moved together onto a new buffer driven from that net. Odb edits follow the delay buffers, whose
    # parasitics the timer keeps up with.
    set groups [dict create]
    foreach entry $late {
      lassign $entry input levels
      set net [net_above $input [expr {$levels + 1}]]
      set driver [net_driver $net]
      if {$net eq [$input getNet] || $driver eq "" || ![tree_buffer [$driver getInst]]} {
        continue
      }
      lassign [$input getAvgXY] found x y
      set bin [dbu 40.0]
      dict lappend groups [list [$net getName] [expr {$x / $bin}] [expr {$y / $bin}]] $input
    }
    # A group takes one buffer for every max_up_fanout leaves, split into
    # bands of rows. Run signoff-1 hung 55 leaves of the slice's west edge on
    # one BUFx12, and its safe-time port registers came 90 ps late once
    # routed.
    global max_up_fanout
    dict for {key inputs} $groups {
      set net [[ord::get_db_block] findNet [lindex $key 0]]
      set placed {}
      foreach input $inputs {
        lassign [$input getAvgXY] found x y
        lappend placed [list $input $y $x]
      }
      set placed [lsort -integer -index 1 [lsort -integer -index 2 $placed]]
      set chunks [expr {([llength $placed] + $max_up_fanout - 1) / $max_up_fanout}]
      set size [expr {([llength $placed] + $chunks - 1) / $chunks}]
      for {set first 0} {$first < [llength $placed]} {incr first $size} {
        set chunk [lmap entry [lrange $placed $first [expr {$first + $size - 1}]] {lindex $entry 0}]
        incr hung [move_up $net $chunk $clone_cell $max_hang]
      }
    }

    # A clock gate whose registers are late as a whole moves up with them.
    if {$round < $rounds} {
      set gates [dict create]
      foreach entry $offsets {
        lassign $entry inst arrival sinks
        set gate [gate_above [input_iterm $inst]]
        if {$gate ne ""} {
          dict lappend gates [$gate getName] [list [expr {($arrival - $target) * $sinks}] $sinks]
        }
      }
      set block [ord::get_db_block]
      dict for {name weights} $gates {
        set sum 0.0
        set sinks 0
        foreach weight $weights {
          set sum [expr {$sum + [lindex $weight 0]}]
          incr sinks [lindex $weight 1]
        }
        set offset [expr {$sum / $sinks}]
        if {$offset <= $tolerance} {
          continue
        }
        set clock_pin [[$block findInst $name] findITerm CLK]
        set net [net_above $clock_pin [expr {max(1, int(round($offset / $level_step))) + 1}]]
        set driver [net_driver $net]
        if {$net ne [$clock_pin getNet] && $driver ne "" && [tree_buffer [$driver getInst]]} {
          incr hung [move_up $net [list $clock_pin] $clone_cell $max_hang]
        }
      }
    }
    puts [format "leaf balancing, round %d: %d leaves, target %.1f ps, worst %.1f ps off, %d delayed (%.1f ps a buffer), %d moved up" \
      $round [llength $offsets] $target $worst $delayed $step $hung]
  }
  estimate_parasitics -placement
}

# REGISTER PINS OUT OF REACH
# Every register clock pin hangs on a buffer within reach of it. At the top
# of route-6 the builder left a reg_clk branch driving 13 flops over long
# wire with no leaf buffer, and sign-off read 120 ps of slew at them.
proc buffer_distant_sinks {reach cell} {
  global balance_count
  if {![info exists balance_count]} {
    set balance_count 0
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [net_driver $net] ne ""} {
      lappend nets $net
    }
  }
  set added 0
  set bin [dbu 40.0]
  foreach net $nets {
    lassign [[net_driver $net] getAvgXY] found driver_x driver_y
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $reach} {
        dict lappend groups [list [expr {$x / $bin}] [expr {$y / $bin}]] $iterm
      }
    }
    dict for {key iterms} $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [microns [expr {$sum_x / [llength $iterms]}]]
      set y [microns [expr {$sum_y / [llength $iterms]}]]
      incr balance_count
      insert_buffer -buffer_cell $cell -location [list $x $y] \
        -load_pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/CLK"}] \
        -buffer_name clkbuf_reach_$balance_count -net_name clknet_reach_$balance_count
      incr added
    }
  }
  puts "register clock pins out of reach: $added leaf buffers added"
}

# TREE NET SPANS
# A tree net whose loads spread far is estimated short and routed long: at
# the top of clock-2, the top net of FIFO group 1's realignment gate drove 12
# buffers over 42 by 158 um from one BUFx12, was estimated at 61.8 fF and
# routed at 100.4 fF partly on M4, and the next buffer saw 509 ps of slew.
# The loads of a net whose box of pins spans more than the bound, in x plus
# y, are split in halves across the box's longer side until each part fits
# in the bound, and each part takes a buffer at its centre. Only nets
# that the tree builder's own buffers drive are split: the spine, its taps
# and the trunks are laid out by their own scripts.
proc split_by_span {iterms bound} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || [microns [expr {$width + $height}]] <= $bound} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $iterm [expr {$axis == 1 ? $x : $y}]
  }]]
  set middle [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$middle - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $sorted $middle end] {lindex $entry 0}]
  return [concat [split_by_span $low $bound] [split_by_span $high $bound]]
}

proc bound_tree_spans {span cell} {
  global balance_count
  if {![info exists balance_count]} {
    set balance_count 0
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [net_driver $net]
    if {[$net getSigType] eq "CLOCK" && $driver ne "" && [regexp {^clkbuf_[0-9]+_} [[$driver getInst] getName]]} {
      lappend nets $net
    }
  }
  set split 0
  set added 0
  foreach net $nets {
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads $iterm
      lappend xs $x
      lappend ys $y
    }
    if {[llength $loads] < 2} {
      continue
    }
    set extent [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$extent <= $span} {
      continue
    }
    set parts [split_by_span $loads $span]
    puts [format "tree net %s: %d loads over %.1f um, %d parts" [$net getName] [llength $loads] $extent [llength $parts]]
    incr split
    foreach part $parts {
      set sum_x 0
      set sum_y 0
      foreach iterm $part {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      incr balance_count
      insert_buffer -buffer_cell $cell \
        -location [list [microns [expr {$sum_x / [llength $part]}]] [microns [expr {$sum_y / [llength $part]}]]] \
        -load_pins [lmap iterm $part {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
        -buffer_name clkbuf_span_$balance_count -net_name clknet_span_$balance_count
      incr added
    }
  }
  puts "tree nets over $span um: $split split, $added buffers added"
}
