# Instance paths of RTL modules, as synthesis listed them.
proc module_instances {modules} {
  global out
  set paths {}
  set listing [open $out/1_synth.instances]
  foreach line [split [read $listing] "\n"] {
    if {[llength $line] == 2 && [lindex $line 0] in $modules} {
      lappend paths [lindex $line 1]
    }
  }
  close $listing
  return $paths
}

# Reset synchronizers stay off the chains whole, other synchronizers lose
# their first stage, so that no chain ends on a first stage.
proc scan_excluded {name} {
  global scan_exclude_modules sync_modules sync_first_stage
  set name [plain_name $name]
  foreach path [module_instances $scan_exclude_modules] {
    if {[string first "$path." $name] == 0} {
      return "reset synchronizer"
    }
  }
  foreach path [module_instances $sync_modules] {
    if {[string first "$path.$sync_first_stage" $name] == 0} {
      return "synchronizer first stage"
    }
  }
  return ""
}

# The database escapes the brackets of generate blocks in instance names.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SCAN STAGES
# A level may hold registers on the scan paths of its hard blocks, set as
# scan_stage_instances {head PATH tail PATH}: bit N of the head register sits
# between scan_in[N] and the block's chain, bit N of the tail register between
# the block's chain and scan_out[N]. They join no stitched chain: each takes
# its scan input from its own data input, so it shifts what it captures.
proc stage_flops {} {
  global scan_stage_instances
  set stages [dict create]
  if {![info exists scan_stage_instances]} {
    return $stages
  }
  set block [ord::get_db_block]
  dict for {role path} $scan_stage_instances {
    set found 0
    foreach inst [$block getInsts] {
      if {[regexp "^[string map {. \\.} $path]\\.q\\\[(\\d+)\\\]" [plain_name [$inst getName]] -> bit]} {
        dict set stages $bit $role $inst
        incr found
      }
    }
    if {$found == 0} {
      error "the scan stage $path has no flip-flop"
    }
  }
  dict for {bit roles} $stages {
    if {![dict exists $roles head] || ![dict exists $roles tail]} {
      error "scan stage bit $bit lacks its head or its tail"
    }
  }
  return $stages
}

proc is_stage_flop {stages inst} {
  dict for {bit roles} $stages {
    if {$inst in [dict values $roles]} {
      return 1
    }
  }
  return 0
}

# Each stage flop shifts the value on its data input.
proc connect_stages {stages} {
  dict for {bit roles} $stages {
    dict for {role inst} $roles {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "the scan stage flop [$inst getName] is not a scan flop"
      }
      set data [[$inst findITerm D] getNet]
      if {$data eq "NULL"} {
        error "the scan stage flop [$inst getName] has no data input"
      }
      set si [$inst findITerm SI]
      if {[$si getNet] ne $data} {
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $data
      }
    }
  }
}

proc report_stage_chains {report stages} {
  foreach bit [lsort -integer [dict keys $stages]] {
    set roles [dict get $stages $bit]
    puts $report "chain $bit clock [clock_source [[dict get $roles head] findITerm CLK]] in scan_in\[$bit\] out scan_out\[$bit\] length 2"
    puts $report "  [[dict get $roles head] getName]"
    puts $report "  [[dict get $roles tail] getName]"
    puts $report "end"
  }
}

# OpenROAD's scan_replace crashes on asap7, so each flip-flop is rebuilt as
# its scan twin in place: DFFHQNxN becomes SDFHxN with the same QN.
proc scan_replace {} {
  global out
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name] && ![string match ASYNC* $master_name]} {
      continue
    }
    set reason [scan_excluded [$inst getName]]
    if {$reason ne ""} {
      lappend kept [list [$inst getName] $master_name $reason]
      continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      lappend kept [list [$inst getName] $master_name "no scan twin"]
      continue
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # Clock gates pass the clock in shift, so their test enable is scan_en.
  set gates_off {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne $scan_enable} {
        lappend gates_off [$inst getName]
      }
    }
  }

  set report [open $out/reports/scan_replace.txt w]
  puts $report "scan flops: $swapped"
  puts $report "flops off the chains: [llength $kept]"
  foreach entry $kept {
    puts $report [format "  %-60s %-24s %s" {*}$entry]
  }
  puts $report "clock gates whose SE is not scan_en: [llength $gates_off]"
  foreach gate $gates_off {
    puts $report "  $gate"
  }
  close $report
  if {[llength $gates_off] > 0} {
    error "[llength $gates_off] clock gates have SE off scan_en, first [lindex $gates_off 0]"
  }
}

# The clock port that reaches a pin, through clock gates, buffers and
# inverters.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 128 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Removes a driver that was left with no load, and what fed only it.
proc remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

# Die edge that a port's pin stands on.
proc port_edge {name} {
  set die [[ord::get_db_block] getDieArea]
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  if {[$box yMax] >= [$die yMax]} {return north}
  return south
}

# Position of a flop as depth from the scan pins' edge and place along it.
proc edge_coordinates {inst edge} {
  lassign [inst_center $inst] x y
  switch $edge {
    west {return [list $x $y]}
    east {return [list [expr {-$x}] $y]}
    north {return [list [expr {-$y}] $x]}
    south {return [list $y $x]}
  }
}

# Each chain takes a stripe of equal flop count that runs from the edge of
# its scan pins into the block. Inside the stripe the chain snakes through an
# even number of bands, away from the edge and back, so that both of its
# ends lie near the scan pins and no scan output path crosses the block.
proc scan_stitch {band_height} {
  global out scan_chains
  set block [ord::get_db_block]
  set stages [stage_flops]
  connect_stages $stages
  set domains [dict create]
  set unclocked {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_stage_flop $stages $inst]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
      lappend unclocked "[$inst getName] ($clock)"
      continue
    }
    dict lappend domains $clock $inst
  }
  if {[llength $unclocked] > 0} {
    error "[llength $unclocked] scan flops have no planned chain, first [lindex $unclocked 0]"
  }

  set report [open $out/scan_chains.txt w]
  puts $report "# Every scan flop is an SDFH: it samples SI when scan_en is high and drives QN,"
  puts $report "# so each stage inverts. Flops are listed from scan_in to scan_out. A chain"
  puts $report "# through a hard block lists the level's own flops, and the block's report"
  puts $report "# the rest."
  report_stage_chains $report $stages
  dict for {clock indices} $scan_chains {
    if {![dict exists $domains $clock]} {
      error "no scan flops on the clock $clock"
    }
    set edge [port_edge scan_in\[[lindex $indices 0]\]]
    set flops {}
    foreach inst [dict get $domains $clock] {
      lappend flops [list {*}[edge_coordinates $inst $edge] $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set chains [llength $indices]
    set start 0
    foreach index [pin_order $indices $edge] chain [lsearch -all $indices *] {
      set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
      set stripe [lrange $flops $start [expr {$start + $length - 1}]]
      set start [expr {$start + $length}]
      set input scan_in\[$index\]
      set output scan_out\[$index\]
      set piece [chain_order [snake $stripe [dbu $band_height]] [port_center $input] [port_center $output]]
      set previous [port_net $input]
      foreach inst $piece {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan]
          [$inst findITerm QN] connect $previous
        }
      }
      set bterm [$block findBTerm $output]
      if {$bterm eq "NULL"} {
        error "the netlist has no port $output"
      }
      set old [$bterm getNet]
      $bterm disconnect
      $bterm connect $previous
      remove_dangling $old
      puts $report "chain $index clock $clock in $input out $output length $length"
      foreach inst $piece {
        puts $report "  [$inst getName]"
      }
      puts $report "end"
    }
  }
  close $report
}

# Chain indices in the order of their scan_in pins along the edge, so that
# the stripes go to the chains whose pins stand beside them.
proc pin_order {indices edge} {
  set keyed {}
  foreach index $indices {
    lassign [port_center scan_in\[$index\]] x y
    set place [expr {$edge in {west east} ? $y : $x}]
    lappend keyed [list $place $index]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# The flops nearest the scan pins start and end the chain, because the
# scan ports have functional budgets while a long hop inside the chain is
# timed only in shift. The rest keep their snake order, turned to suit.
proc chain_order {order input_location output_location} {
  set index [nearest $order $input_location]
  set first [lindex $order $index]
  set order [lreplace $order $index $index]
  set index [nearest $order $output_location]
  set last [lindex $order $index]
  set middle [lreplace $order $index $index]
  if {[llength $middle] > 1} {
    set straight [expr {[distance [inst_center $first] [inst_center [lindex $middle 0]]] + [distance [inst_center [lindex $middle end]] [inst_center $last]]}]
    set turned [expr {[distance [inst_center $first] [inst_center [lindex $middle end]]] + [distance [inst_center [lindex $middle 0]] [inst_center $last]]}]
    if {$turned < $straight} {
      set middle [lreverse $middle]
    }
  }
  return [concat [list $first] $middle [list $last]]
}

proc nearest {insts location} {
  set best 0
  set best_distance ""
  foreach inst $insts position [lsearch -all $insts *] {
    set gap [distance [inst_center $inst] $location]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $position
      set best_distance $gap
    }
  }
  return $best
}

# Orders a stripe of {depth place inst} entries through an even number of
# bands: inward in the first band, outward in the next, and so on.
proc snake {stripe band_height} {
  set low [lindex $stripe 0 1]
  set high [lindex $stripe end 1]
  set bands [expr {2 * max(1, round(double($high - $low) / (2 * $band_height)))}]
  set width [expr {max(1.0, double($high - $low + 1) / $bands)}]
  set keyed {}
  foreach entry $stripe {
    lassign $entry depth place inst
    set band [expr {min($bands - 1, int(($place - $low) / $width))}]
    lappend keyed [list $band [expr {$band % 2 ? -$depth : $depth}] $inst]
  }
  return [lmap entry [lsort -command compare_band $keyed] {lindex $entry 2}]
}

proc compare_band {first second} {
  set rows [expr {[lindex $first 0] - [lindex $second 0]}]
  if {$rows != 0} {
    return $rows
  }
  return [expr {[lindex $first 1] - [lindex $second 1]}]
}
