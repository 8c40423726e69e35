source [file dirname [info script]]/route_common.tcl
source $flow_dir/scan_order.tcl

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

# The net that drives the tree buffer of the given net, the given number of
# levels up, stopping at the root.
proc upstream_net {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk* [$driver getName]]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

proc hang_levels {master} {
  global hung_clock_levels
  dict for {pattern levels} $hung_clock_levels {
    if {[string match $pattern $master]} {
      return $levels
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

# MACRO CLOCK PINS
# The tree builder gives macros and blocks a tree of their own, balanced to
# the flops. Where the level's settings say so, their clock pins are taken off
# the net here instead and hung on the register tree after, a set number of
# levels above the leaf nearest to each pin.
set detached {}
foreach inst [block_insts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set levels [hang_levels [$master getName]]
    if {$levels ne "" && [[$iterm getMTerm] getName] in {clk core_clk}} {
      lappend detached [list $iterm [$iterm getNet] $levels]
      $iterm disconnect
    }
  }
}
puts "macro and block clock pins detached: [llength $detached]"

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis -root_buf [lvt_cell BUFx12] -buf_list [lmap size {BUFx4 BUFx8 BUFx12} {lvt_cell $size}] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

set leaves {}
foreach buffer [block_insts] {
  if {![string match clkbuf* [$buffer getName]]} {
    continue
  }
  set driver [output_iterm $buffer]
  set flops 0
  foreach load [[$driver getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
  if {$flops > 0} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list [$driver getNet] [clock_root [$driver getNet]] $x $y]
  }
}
foreach entry $detached {
  lassign $entry iterm root levels
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_root dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$leaf_root eq [$root getName] && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  set net [upstream_net $best $levels]
  $iterm connect $net
  puts [format "%s on %s, %d levels above the leaf %s at %.1f um" [[$iterm getInst] getName] [$net getName] \
    $levels [$best getName] [microns $best_distance]]
}
detailed_placement

# SCAN ORDER
# The chain report is rewritten with the new order. The timing repair runs
# in a session of its own, which reads the restitched netlist afresh.
order_chains_by_leaf
global_connect
write_stage 4_cts_tree

