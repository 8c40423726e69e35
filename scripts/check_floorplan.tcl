# Holds a placed database and the flow's settings to the floorplan and scan
# targets of the specification and the plan.
set level $::env(CHECK_LEVEL)
set odb $::env(CHECK_ODB)
set settings $::env(CHECK_SETTINGS)
set chain_report $::env(CHECK_CHAINS)

# TARGETS
set targets {
  rsq_slice {
    utilization 0.52
    utilization_tolerance 0.03
    top_layer M6
    chains {core_clk 4}
  }
  rsq_top {
    top_layer M7
    chains {core_clk 6 reg_clk 1}
    max_slice_channel 12.0
  }
}
set target [dict get $targets $level]

set passed 0
set failed 0
proc verdict {name ok message} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $name: $message"
  } else {
    incr failed
    puts "FAIL  $name: $message"
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plain_name {name} {
  return [string map {\\\\ {}} $name]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

if {![file exists $odb]} {
  puts "FAIL  database: $odb is missing"
  exit 1
}
source $settings
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# DESIGN
verdict design [expr {$design eq $level}] "settings for $design, database of [$block getName]"

# UTILIZATION
# Macros, hard blocks and standard cells against the core area.
if {[dict exists $target utilization]} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set measured [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
  set planned [dict get $target utilization]
  set tolerance [dict get $target utilization_tolerance]
  verdict utilization [expr {abs($measured - $planned) <= $tolerance}] \
    [format "%.1f%% placed, %.0f%% planned within %.0f points" [expr {100 * $measured}] [expr {100 * $planned}] [expr {100 * $tolerance}]]
  verdict utilization_setting [expr {abs($utilization - $planned) < 1e-6}] \
    [format "the flow sizes the core at %.1f%%" [expr {100 * $utilization}]]
}

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
verdict signal_layers [expr {[lindex $signal_layers 0] eq "M1" && [lindex $signal_layers 1] eq $top_layer}] \
  "signals planned on [join $signal_layers { to }], M1 to $top_layer specified"
foreach {name layers} [list route_layers $route_layers clock_layers $clock_layers] {
  verdict $name [expr {[layer_number [lindex $layers 1]] <= [layer_number $top_layer]}] \
    "the router is given [join $layers { to }]"
}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number $top_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set blocked [dict create]
foreach blockage [$block getBlockages] {
  set inst [$blockage getInstance]
  if {$inst ne "NULL"} {
    set box [$blockage getBBox]
    set macro_box [$inst getBBox]
    if {[$box xMin] <= [$macro_box xMin] && [$box yMin] <= [$macro_box yMin] && [$box xMax] >= [$macro_box xMax] && [$box yMax] >= [$macro_box yMax]} {
      dict set blocked [$inst getName] 1
    }
  }
}
set rows_over {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      lappend rows_over "[$row getName] under [$inst getName]"
    }
  }
}
set unfixed {}
set no_halo {}
set no_blockage {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unfixed [$inst getName]
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || max([$halo xMin], [$halo xMax]) <= 0} {
    lappend no_halo [$inst getName]
  }
  if {![dict exists $blocked [$inst getName]]} {
    lappend no_blockage [$inst getName]
  }
}
verdict macros_fixed [expr {[llength $macros] > 0 && [llength $unfixed] == 0}] \
  "[llength $macros] macros and hard blocks, [llength $unfixed] not fixed [lrange $unfixed 0 2]"
verdict macro_halos [expr {[llength $no_halo] == 0}] "[llength $no_halo] without a halo [lrange $no_halo 0 2]"
verdict macro_keepouts [expr {[llength $no_blockage] == 0}] \
  "[llength $no_blockage] without a placement blockage over their halo [lrange $no_blockage 0 2]"
verdict macro_rows [expr {[llength $rows_over] == 0}] "[llength $rows_over] rows run under macros [lrange $rows_over 0 1]"

proc of_master {masters} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

proc x_of {inst} {
  return [[$inst getBBox] xMin]
}

proc orientations_are {name insts expected} {
  set wrong {}
  foreach inst $insts {
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  verdict $name [expr {[llength $insts] > 0 && [llength $wrong] == 0}] \
    "[llength $insts] planned $expected, [llength $wrong] not [lrange $wrong 0 2]"
}

if {$level eq "rsq_slice"} {
  # Pointer column, payload rows of mirrored pairs, check macro at each row's east end.
  set pointers [of_master $pointer_master]
  orientations_are pointer_orientation $pointers [dict get $planned_orientations pointer]
  orientations_are check_orientation [of_master $check_master] [dict get $planned_orientations check]
  set rows [dict create]
  foreach inst [of_master $data_master] {
    regexp $payload_group_regexp [plain_name [$inst getName]] -> group
    dict lappend rows $group $inst
  }
  set checks [dict create]
  foreach inst [of_master $check_master] {
    regexp $payload_group_regexp [plain_name [$inst getName]] -> group
    dict lappend checks $group $inst
  }
  foreach group {0 1} {
    if {![dict exists $rows $group] || ![dict exists $checks $group]} {
      verdict payload_row_$group 0 "no macros of payload group $group"
      continue
    }
    set row [lsort -integer -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} [dict get $rows $group]]
    set seen [lmap inst $row {$inst getOrient}]
    set planned [lrepeat 2 [dict get $planned_orientations group${group}_pin_east] [dict get $planned_orientations group${group}_pin_west]]
    set planned [concat {*}$planned]
    verdict payload_row_${group}_orientation [expr {$seen eq $planned}] "west to east $seen, $planned planned"
    set check [lindex [dict get $checks $group] 0]
    set east_of_row 1
    foreach inst $row {
      if {[x_of $inst] >= [x_of $check]} {
        set east_of_row 0
      }
    }
    verdict check_macro_$group $east_of_row "the check macro stands at the east end of row $group"
    set west_of_row 1
    foreach pointer $pointers {
      if {[[$pointer getBBox] xMax] > [x_of [lindex $row 0]]} {
        set west_of_row 0
      }
    }
    verdict pointer_column_$group $west_of_row "the pointer column stands west of row $group"
  }
  if {[dict exists $rows 0] && [dict exists $rows 1]} {
    set north_row [[lindex [dict get $rows 0] 0] getBBox]
    set south_row [[lindex [dict get $rows 1] 0] getBBox]
    verdict payload_rows [expr {[$north_row yMin] > [$south_row yMax]}] "group 0 to the north of group 1"
  }
} else {
  set fifos [of_master $fifo_master]
  set slices [of_master $hard_blocks]
  orientations_are fifo_orientation $fifos [dict get $planned_orientations fifo]
  orientations_are slice_orientation $slices [dict get $planned_orientations slice]
  set fifo_east 0
  foreach inst $fifos {
    set fifo_east [expr {max($fifo_east, [[$inst getBBox] xMax])}]
  }
  set slices_east 1
  foreach inst $slices {
    if {[x_of $inst] <= $fifo_east} {
      set slices_east 0
    }
  }
  verdict fifo_column [expr {[llength $fifos] == 16 && $slices_east}] "[llength $fifos] FIFO macros west of the slices"
  set stack [lsort -integer -decreasing -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $slices]
  set order [lmap inst $stack {regexp -inline $slice_port_regexp [plain_name [$inst getName]]}]
  set order [lmap match $order {lindex $match 1}]
  verdict slice_stack [expr {$order eq {0 1 2 3}}] "slices $order from north to south, 0 1 2 3 planned"
  set widest 0.0
  for {set index 1} {$index < [llength $stack]} {incr index} {
    set upper [[lindex $stack [expr {$index - 1}]] getBBox]
    set lower [[lindex $stack $index] getBBox]
    set channel [microns [expr {[$upper yMin] - [$lower yMax]}]]
    set widest [expr {max($widest, $channel)}]
  }
  set limit [dict get $target max_slice_channel]
  verdict slice_channels [expr {$widest <= $limit}] [format "widest channel %.2f um, %.0f um allowed" $widest $limit]

  # Each fabric bus at its FIFO group's height, each egress bus at its slice's.
  set spans [dict create]
  foreach inst $fifos {
    regexp $fifo_group_regexp [plain_name [$inst getName]] -> group
    set box [$inst getBBox]
    if {[dict exists $spans fab$group]} {
      lassign [dict get $spans fab$group] low high
      dict set spans fab$group [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
    } else {
      dict set spans fab$group [list [$box yMin] [$box yMax]]
    }
  }
  foreach inst $slices {
    regexp $slice_port_regexp [plain_name [$inst getName]] -> port
    dict set spans egr$port [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
  set outside {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(fab[0-9]|egr[0-9])_} [$bterm getName] -> bus] || ![dict exists $spans $bus]} {
      continue
    }
    incr counted
    lassign [dict get $spans $bus] low high
    set box [$bterm getBBox]
    if {[$box yMin] < $low || [$box yMax] > $high} {
      lappend outside [$bterm getName]
    }
  }
  verdict bus_heights [expr {$counted > 0 && [llength $outside] == 0}] \
    "$counted fabric and egress pins, [llength $outside] outside their FIFO's or slice's height [lrange $outside 0 2]"
}

# PINS
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  return inside
}
set planned_edge [dict create]
foreach edge {west east north south} {
  set groups [set pins_$edge]
  if {[info exists pins_${edge}_middle]} {
    set groups [concat [set pins_${edge}_middle] $groups]
  }
  foreach group $groups {
    foreach pattern $group {
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && ![dict exists $planned_edge $name]} {
          dict set planned_edge $name $edge
        }
      }
    }
  }
}
set misplaced {}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $planned_edge $name]} {
    lappend unplanned $name
  } elseif {[pin_edge $bterm] ne [dict get $planned_edge $name]} {
    lappend misplaced "$name on [pin_edge $bterm], [dict get $planned_edge $name] planned"
  }
}
verdict pins_planned [expr {[llength $unplanned] == 0}] "[llength $unplanned] ports with no planned edge [lrange $unplanned 0 2]"
verdict pin_edges [expr {[llength $misplaced] == 0}] \
  "[expr {[dict size $planned_edge] - [llength $misplaced]}] pins on their planned edge, [llength $misplaced] not [lrange $misplaced 0 1]"

# SCAN CHAINS
# Each chain is traced in the database from its scan input, through buffers
# and inverters, from SI to QN, until it reaches its scan output.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {incr inputs}
    if {[$iterm isOutputSignal]} {incr outputs}
  }
  set name [[$inst getMaster] getName]
  return [expr {$inputs == 1 && $outputs == 1 && ([string match BUF* $name] || [string match INV* $name] || [string match HB* $name])}]
}

# Follows a net to the next scan flop, or to the scan output port.
proc follow {net output} {
  set pending [list $net]
  for {set steps 0} {$steps < 64 && [llength $pending] > 0} {incr steps} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $output} {
        return [list port $bterm]
      }
    }
    foreach iterm [next_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return [list none {}]
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set from [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set input [$driver findITerm $from]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The net that a net's signal comes from, back through buffers and delay
# cells (not inverters).
proc buffered_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver] || [string match INV* [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# A scan stage flop on a hard block's chain takes its scan input from its own
# data input, directly or through a buffer or delay cell (route-13's routed
# ECO put a hold cell on one such scan input); it is counted apart, since its
# chain runs through the block.
set scan_flops 0
set stage_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    set si [[$inst findITerm SI] getNet]
    set d [[$inst findITerm D] getNet]
    if {$si ne "NULL" && $d ne "NULL" && [buffered_source $si] eq [buffered_source $d]} {
      incr stage_flops
    }
  }
}
set chained 0
dict for {clock planned} [dict get $target chains] {
  set indices [expr {[dict exists $scan_chains $clock] ? [dict get $scan_chains $clock] : {}}]
  verdict chains_planned_$clock [expr {[llength $indices] == $planned}] \
    "the flow plans [llength $indices] chains on $clock, $planned specified"
  set lengths {}
  set broken {}
  foreach index $indices {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output "scan_out\[$index\]"
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      lappend broken "scan_in\[$index\] missing"
      continue
    }
    set net [$input getNet]
    set length 0
    set wrong_clock {}
    while 1 {
      lassign [follow $net $output] kind object
      if {$kind ne "flop"} {
        break
      }
      incr length
      if {[clock_port $object] ne $clock} {
        lappend wrong_clock [$object getName]
      }
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL" || $length > $scan_flops} {
        set kind none
        break
      }
    }
    if {$kind ne "port"} {
      lappend broken "chain $index breaks after $length flops"
    } elseif {[llength $wrong_clock] > 0} {
      lappend broken "chain $index has [llength $wrong_clock] flops off $clock"
    }
    lappend lengths $length
    incr chained $length
  }
  verdict chains_$clock [expr {[llength $broken] == 0 && [llength $lengths] == $planned}] \
    "[llength $lengths] chains traced from scan_in to scan_out, lengths $lengths [lrange $broken 0 1]"
  if {[llength $lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict chains_balanced_$clock [expr {$spread <= 1}] "lengths differ by $spread flops"
  }
}
# Each scan input that no planned chain takes belongs to a hard block's chain,
# with one stage flop at each end.
set scan_inputs 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr scan_inputs
  }
}
set planned_chains 0
dict for {clock indices} $scan_chains {
  incr planned_chains [llength $indices]
}
set block_chains [expr {$scan_inputs - $planned_chains}]
verdict chains_complete [expr {$chained + $stage_flops == $scan_flops && $scan_flops > 0 && $stage_flops == 2 * $block_chains}] \
  "$chained of $scan_flops scan flops on a chain, $stage_flops scan stage flops on $block_chains chains through hard blocks"
verdict chain_report [file exists $chain_report] "chain order written to $chain_report"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
