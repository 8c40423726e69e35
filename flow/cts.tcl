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
if {![info exists view_balanced_blocks]} {
  set view_balanced_blocks {}
}
set detached {}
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
    set levels [hang_levels [$master getName]]
    if {$levels ne ""} {
      lappend detached [list $iterm [$iterm getNet] $levels]
      $iterm disconnect
    } elseif {[$master getName] in $view_balanced_blocks} {
      lappend balanced [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "macro and block clock pins detached: [llength $detached] hung by level, [llength $balanced] balanced by view"

# CLOCK TREE
repair_clock_inverters
set ndr_args {}
if {[info exists clock_ndr]} {
  set ndr_args [list -apply_ndr $clock_ndr]
}
clock_tree_synthesis -root_buf [lvt_cell BUFx12] -buf_list [lmap size {BUFx4 BUFx8 BUFx12} {lvt_cell $size}] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$ndr_args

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

# BLOCKS BALANCED BY THEIR VIEWS
# A hard block's flops sit behind its own tree, whose delay its timing view
# gives as the clock pin's max_clock_tree_path. The pin is hung on the tree
# net nearest to it that the clock reaches at the mean arrival of this level's
# flops less that delay, so that both levels' flops see one clock. Left to the
# tree builder, the blocks' delay went into a chain of delay buffers ahead of
# every register leaf.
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

proc output_arrival {inst} {
  set pin [get_pins -quiet [$inst getName]/[[[output_iterm $inst] getMTerm] getName]]
  if {[llength $pin] != 1} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

# A tap far from its block reaches it through a buffer every trunk_step um,
# placed along the path from the tap's driver to the pin and legalized after.
set trunk_step 80.0
set trunk_delay_per_um 0.6
proc trunk {net from_x from_y to_x to_y name} {
  global trunk_step
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lvt_cell BUFx12]]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {int([microns $length] / $trunk_step)}]
  regsub -all {[^A-Za-z0-9_]} $name _ name
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / ($stages + 1.0)}]
    set rise [expr {abs($to_y - $from_y)}]
    if {$along <= $rise} {
      set x $from_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * $along}]
    } else {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($along - $rise)}]
      set y $to_y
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

if {[llength $balanced] > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set leaf_loads {}
foreach leaf $leaves {
  dict set leaf_loads [lindex $leaf 0] [expr {[llength [[lindex $leaf 0] getITerms]] - 1}]
}
foreach entry $balanced {
  lassign $entry iterm root
  set sum 0.0
  set flops 0
  set taps {}
  foreach buffer [block_insts] {
    if {![string match clkbuf* [$buffer getName]]} {
      continue
    }
    set net [[output_iterm $buffer] getNet]
    if {[clock_root $net] ne [$root getName]} {
      continue
    }
    set arrival [output_arrival $buffer]
    if {$arrival eq ""} {
      continue
    }
    lassign [[output_iterm $buffer] getAvgXY] found x y
    lappend taps [list $net $arrival $x $y]
    if {[dict exists $leaf_loads $net]} {
      set sum [expr {$sum + [dict get $leaf_loads $net] * $arrival}]
      incr flops [dict get $leaf_loads $net]
    }
  }
  if {$flops == 0} {
    error "no register leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  set block [[[$iterm getInst] getMaster] getName]
  set delay [view_clock_delay $block [[$iterm getMTerm] getName]]
  set target [expr {$sum / $flops - $delay}]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_error 1e18
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set error [expr {abs($arrival + $distance * $trunk_delay_per_um - $target)}]
    if {$error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  lassign $best net arrival tap_x tap_y
  set distance [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
  set net [trunk $net $tap_x $tap_y $x $y [[$iterm getInst] getName]]
  $iterm connect $net
  puts [format "%s on %s: tap at %.1f ps and %.1f um, target %.1f ps (mean leaf %.1f less the view's %.1f)" \
    [[$iterm getInst] getName] [$net getName] $arrival $distance $target [expr {$sum / $flops}] $delay]
}
detailed_placement

# SCAN ORDER
# The chain report is rewritten with the new order. The timing repair runs
# in a session of its own, which reads the restitched netlist afresh.
order_chains_by_leaf
global_connect
write_stage 4_cts_tree

