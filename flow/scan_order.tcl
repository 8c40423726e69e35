source [file dirname [info script]]/scan.tcl

# CHAIN ORDER BY CLOCK LEAF
# Once the tree is built, each chain keeps its flops and both its ends, and
# its middle is reordered so that flops on one clock leaf follow each other.
# A hop between leaves carries the skew of two branches into the shift hold
# check, and such hops held most of the slice's hold buffers when the chains
# kept their placement order.

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      set output [output_pin $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trace_chain {input output limit} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm $input] getNet]
  while {[llength $chain] <= $limit} {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "the chain from $input forks after [llength $chain] flops"
    }
    lappend chain [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {[llength $chain] == 0 || [llength $chain] > $limit} {
    error "the chain from $input could not be traced"
  }
  return $chain
}

# Buffers left with no load after a flop's SI moved are removed with their
# nets, and the buffers that fed only them.
proc remove_idle_buffers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return
  }
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_idle_buffers $input
}

proc order_chains_by_leaf {} {
  global out scan_chains
  set block [ord::get_db_block]
  set flop_count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flop_count
    }
  }
  set report [open $out/scan_chains.txt w]
  puts $report "# Every scan flop is an SDFH: it samples SI when scan_en is high and drives QN,"
  puts $report "# so each stage inverts. Flops are listed from scan_in to scan_out, ordered by"
  puts $report "# clock leaf after the clock tree. A chain through a hard block lists the"
  puts $report "# level's own flops, and the block's report the rest."
  set stages [stage_flops]
  connect_stages $stages
  report_stage_chains $report $stages
  set hops_before 0
  set hops_after 0
  dict for {clock indices} $scan_chains {
    foreach index $indices {
      set input scan_in\[$index\]
      set output scan_out\[$index\]
      set chain [trace_chain $input $output $flop_count]

      # Leaf groups in the order of their first flop
      set middle [lrange $chain 1 end-1]
      set leaves {}
      set groups [dict create]
      foreach inst $middle {
        set leaf [[$inst findITerm CLK] getNet]
        if {![dict exists $groups $leaf]} {
          lappend leaves $leaf
        }
        dict lappend groups $leaf $inst
      }
      set ordered [list [lindex $chain 0]]
      foreach leaf $leaves {
        lappend ordered {*}[dict get $groups $leaf]
      }
      lappend ordered [lindex $chain end]
      incr hops_before [leaf_hops $chain]
      incr hops_after [leaf_hops $ordered]

      # Restitch
      set idle {}
      set previous [[[lindex $ordered 0] findITerm QN] getNet]
      foreach inst [lrange $ordered 1 end] {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne $previous} {
          $si disconnect
          $si connect $previous
          lappend idle $old
        }
        set previous [[$inst findITerm QN] getNet]
      }
      foreach net $idle {
        remove_idle_buffers $net
      }
      set check [trace_chain $input $output $flop_count]
      if {$check ne $ordered} {
        error "the chain from $input traces to [llength $check] flops after reordering, [llength $ordered] planned"
      }

      puts $report "chain $index clock $clock in $input out $output length [llength $ordered]"
      foreach inst $ordered {
        puts $report "  [$inst getName]"
      }
      puts $report "end"
    }
  }
  close $report
  puts "scan chains ordered by clock leaf: $hops_before hops between leaves before, $hops_after after"
}

proc leaf_hops {chain} {
  set hops 0
  set previous ""
  foreach inst $chain {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops
    }
    set previous $leaf
  }
  return $hops
}
