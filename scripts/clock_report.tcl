source flow/common.tcl
set odb $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set report_file $::env(CLOCK_REPORT)

set lines {}
set failed 0
proc note {text} {
  global lines
  puts $text
  lappend lines $text
}

proc write_report {} {
  global lines report_file
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
}

proc verdict {name ok message} {
  global failed
  if {!$ok} {
    incr failed
  }
  note "[expr {$ok ? {pass } : {FAIL }}] $name: $message"
}

proc examples {items} {
  return [expr {[llength $items] > 0 ? " ([join [lrange $items 0 2] {, }])" : ""}]
}

proc stop {message} {
  note "FAIL  $message"
  write_report
  exit 1
}

# DESIGN
set sdc constraints/${design}_${mode}.sdc
foreach file [list $odb $sdc] {
  if {![file exists $file]} {
    stop "input: $file is missing"
  }
}
if {[catch {load_design $odb $corner} message]} {
  stop "libraries: $message"
}

# SDC CLOCK-PATH LIMITS
# The timer keeps a set_max_transition on a clock but never checks it, so the
# command is wrapped to note each clock's limit, which is applied below.
set clock_slew_limits [dict create]
rename set_max_transition timer_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  set arguments $args
  sta::parse_key_args set_max_transition arguments keys {} flags {-clock_path -data_path -rise -fall}
  lassign $arguments value objects
  if {[info exists flags(-clock_path)] || ![info exists flags(-data_path)]} {
    sta::parse_clk_cell_port_args $objects clocks cells ports
    foreach clock $clocks {
      set name [get_full_name $clock]
      if {![dict exists $clock_slew_limits $name] || $value < [dict get $clock_slew_limits $name]} {
        dict set clock_slew_limits $name $value
      }
    }
  }
  timer_set_max_transition {*}$args
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "constraints: $message"
}
set_parasitics_model

# A self-test case may add constraints or limits.
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  source $::env(CLOCK_CASE)
}

# LIMITS
# The environment overrides the level's settings. A figure without a limit is
# reported and not judged.
proc limit {variable setting} {
  global $setting
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return [list $::env($variable) "$variable from the environment"]
  }
  if {[info exists $setting]} {
    return [list [set $setting] "setting $setting"]
  }
  return {}
}
set skew_limit [limit CLOCK_SKEW_PS clock_skew_limit_ps]
set insertion_limit [limit CLOCK_INSERTION_PS clock_insertion_limit_ps]

# The figures describe the tree itself, so the on-chip variation derates of
# the SDC are taken off again.
unset_timing_derate

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Extraction alone leaves the timer without the wires: the SPEF is written
# beside the report and read back. Up to route-5, the report timed the
# routed tree with its pin loads only, and read 41.9 ps at most on the route-5
# slice at TT where sign-off reads 80.4 ps (beat_data[32] CLK).
if {$routed} {
  source flow/parasitics.tcl
  read_routed_parasitics [file rootname $report_file].spef {}
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
note "clock tree of $design at $corner in $mode mode, [file tail $odb], parasitics $parasitics, without OCV derates"
note ""

# CLOCK TREES
# Each tree is followed from the clock's source through buffers, inverters,
# clock gates and any other logic, to the clock pins of flops, latches and
# macros. A clock that reaches a register's data pin ends there.
array set register_clock {}
proc is_register_clock {library_cell pin_name} {
  global register_clock
  set key [get_full_name $library_cell]/$pin_name
  if {![info exists register_clock($key)]} {
    set register_clock($key) [get_property [get_lib_pins $key] is_register_clock]
  }
  return $register_clock($key)
}

proc sequential {library_cell} {
  foreach pin [get_lib_pins [get_full_name $library_cell]/*] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

proc follow_tree {clock} {
  set tree [dict create flops {} latches {} gates {} macros {} buffers 0 inverters 0 logic 0 data_pins {} nets {} unlinked {} sources {}]
  set pending {}
  foreach source [get_property $clock sources] {
    dict lappend tree sources $source
    set net [$source net]
    if {$net eq "NULL" && [$source term] ne "NULL"} {
      set net [[$source term] net]
    }
    lappend pending $net
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {$net eq "NULL"} {
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    dict lappend tree nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      set library_cell [get_lib_cells -quiet -of_objects $cell]
      set pin_name [get_property $pin lib_pin_name]
      if {[$master isBlock]} {
        dict lappend tree macros $pin
        continue
      }
      if {$library_cell eq ""} {
        dict lappend tree unlinked [get_full_name $cell]
        continue
      }
      set continue_through 1
      if {[string match ICG* [$master getName]]} {
        dict lappend tree gates $pin
      } elseif {[get_property $library_cell is_buffer]} {
        dict incr tree buffers
      } elseif {[get_property $library_cell is_inverter]} {
        dict incr tree inverters
      } elseif {[is_register_clock $library_cell $pin_name]} {
        dict lappend tree [expr {[string match {D[HL]L*} [$master getName]] ? "latches" : "flops"}] $pin
        set continue_through 0
      } elseif {[sequential $library_cell]} {
        dict lappend tree data_pins $pin
        set continue_through 0
      } else {
        dict incr tree logic
      }
      if {$continue_through} {
        lappend pending {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  return $tree
}

# The rising edge of the clock reaches a pin as whichever of the pin's
# transitions comes first, because the falling edge leaves half a period later
# and the tree delays both edges about equally.
proc insertion {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return [list 0 - - -]
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$total / [llength $values]}]]
}

proc figure {value} {
  return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

# CLOCK-PATH SLEW
# The timer's own check judges each pin against the Liberty limit and the
# SDC's limits on the design, ports and cells. It is read once for the whole
# design, since a report narrowed to one net takes minutes, and every line of
# it must be read.
proc slew_checks {} {
  tee -quiet -variable text {report_check_types -max_slew -max_count 10000000 -no_line_splits}
  set checks [dict create]
  set unread {}
  set row {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp $row $line -> pin limit slew slack]} {
      dict set checks $pin [list $limit $slew $slack]
    } else {
      lappend unread $line
    }
  }
  return [list $checks $unread]
}

proc tree_pins {tree} {
  set pins [dict get $tree sources]
  foreach net [dict get $tree nets] {
    lappend pins {*}[get_pins -quiet -of_objects $net]
  }
  return $pins
}

set clocks [all_clocks]
if {[llength $clocks] == 0} {
  stop "clocks: the SDC defines none"
}
foreach clock $clocks {
  set tree_of([get_full_name $clock]) [follow_tree $clock]
}

# INSERTION DELAY AND SKEW
set kinds {flops flops latches latches gates "clock gates" macros "macros"}
note [format "%-10s %-12s %6s %9s %9s %9s" clock sinks count "min ps" "max ps" "mean ps"]
foreach clock $clocks {
  set clock_name [get_full_name $clock]
  set missing 0
  dict for {kind label} $kinds {
    set arrivals {}
    foreach pin [dict get $tree_of($clock_name) $kind] {
      set arrival [insertion $pin]
      if {abs($arrival) > 1e9} {
        incr missing
      } else {
        lappend arrivals $arrival
      }
    }
    set arrivals_of($clock_name,$kind) $arrivals
    lassign [spread $arrivals] count low high mean
    note [format "%-10s %-12s %6d %9s %9s %9s" $clock_name $label $count [figure $low] [figure $high] [figure $mean]]
  }
  set missing_of($clock_name) $missing
}
note ""

lassign [slew_checks] slews unread
verdict slew_report [expr {[dict size $slews] > 0 && [llength $unread] == 0}] \
  "[dict size $slews] pins read from the slew check, [llength $unread] lines unread[examples [lrange $unread 0 0]]"

foreach clock $clocks {
  set clock_name [get_full_name $clock]
  set tree $tree_of($clock_name)
  set flops [llength [dict get $tree flops]]
  set repeaters [expr {[dict get $tree buffers] + [dict get $tree inverters]}]
  verdict tree_$clock_name [expr {$flops > 0 && $repeaters > 0}] \
    "$flops flops, [dict get $tree buffers] clock buffers, [dict get $tree inverters] clock inverters,\
     [llength [dict get $tree gates]] clock gates, [dict get $tree logic] other cells"
  verdict linked_$clock_name [expr {[llength [dict get $tree unlinked]] == 0}] \
    "[llength [dict get $tree unlinked]] cells of the tree without a Liberty cell[examples [dict get $tree unlinked]]"
  if {[llength [dict get $tree data_pins]] > 0} {
    note "info  clock_as_data_$clock_name: [llength [dict get $tree data_pins]] register data pins on the tree,\
          first [get_full_name [lindex [dict get $tree data_pins] 0]]"
  }

  if {$flops > 0} {
    verdict arrivals_$clock_name [expr {$missing_of($clock_name) == 0}] "$missing_of($clock_name) clock pins with no arrival"
    lassign [spread $arrivals_of($clock_name,flops)] count low high mean
    set skew [expr {$high - $low}]
    if {$skew_limit eq ""} {
      note [format "info  skew_%s: %.1f ps over the flops, not judged: neither CLOCK_SKEW_PS nor clock_skew_limit_ps is set" $clock_name $skew]
    } else {
      lassign $skew_limit value source
      verdict skew_$clock_name [expr {$skew <= $value}] [format "%.1f ps over the flops, limit %s ps (%s)" $skew $value $source]
    }
    set registers [concat $arrivals_of($clock_name,flops) $arrivals_of($clock_name,latches) $arrivals_of($clock_name,gates)]
    set latest [tcl::mathfunc::max {*}$registers]
    if {$insertion_limit eq ""} {
      note [format "info  insertion_%s: %.1f ps at the latest register, not judged: neither CLOCK_INSERTION_PS nor clock_insertion_limit_ps is set" \
        $clock_name $latest]
    } else {
      lassign $insertion_limit value source
      verdict insertion_$clock_name [expr {$latest <= $value}] [format "%.1f ps at the latest register, limit %s ps (%s)" $latest $value $source]
    }
  }

  # A pin takes the lower of the timer's limit and its clock's limit. Memory
  # clock pins have no limit in the kit's Liberty, so without a clock limit
  # their slew is only reported. A hard block's clock pin has none in its
  # view either, but it drives the root buffer of the block's own tree, so it
  # is held to the lowest limit among the cells of this tree.
  set clock_limit [expr {[dict exists $clock_slew_limits $clock_name] ? [dict get $clock_slew_limits $clock_name] : ""}]
  set macro_pins [dict create]
  foreach pin [dict get $tree macros] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    dict set macro_pins [get_full_name $pin] [expr {[$master getName] in $hard_blocks}]
  }
  set checked 0
  set unchecked {}
  set unlimited {}
  set block_pins {}
  set judged {}
  set lowest ""
  set over {}
  set worst {- 0 0}
  foreach pin [tree_pins $tree] {
    set name [get_full_name $pin]
    if {[dict exists $slews $name]} {
      lassign [dict get $slews $name] pin_limit slew
    } else {
      set pin_limit ""
      set slew [get_property $pin slew_max]
    }
    if {$clock_limit ne "" && ($pin_limit eq "" || $clock_limit < $pin_limit)} {
      set pin_limit $clock_limit
    }
    if {$pin_limit eq "" && [dict exists $macro_pins $name]} {
      if {[dict get $macro_pins $name]} {
        lappend block_pins [list $name $slew]
      } else {
        lappend unlimited [list $name $slew]
      }
      continue
    }
    if {$pin_limit eq ""} {
      lappend unchecked $name
      continue
    }
    if {$lowest eq "" || $pin_limit < $lowest} {
      set lowest $pin_limit
    }
    lappend judged [list $name $pin_limit $slew]
  }
  foreach entry $block_pins {
    lassign $entry name slew
    lappend judged [list $name $lowest $slew]
  }
  foreach entry $judged {
    lassign $entry name pin_limit slew
    if {$pin_limit eq ""} {
      lappend unchecked $name
      continue
    }
    incr checked
    if {$slew > [lindex $worst 2]} {
      set worst $entry
    }
    if {$slew > $pin_limit} {
      lappend over "$name [format %.1f/%.1f $slew $pin_limit]"
    }
  }
  set limits "the timer's limits[expr {$clock_limit eq {} ? {} : " and $clock_limit ps on the clock path"}]"
  verdict slew_checked_$clock_name [expr {$checked > 0 && [llength $unchecked] == 0}] \
    "$checked tree pins checked against $limits, [llength $unchecked] without a limit[examples $unchecked]"
  if {[llength $unlimited] > 0} {
    lassign [lindex [lsort -real -decreasing -index 1 $unlimited] 0] name slew
    note [format "info  memory_slew_%s: %d memory clock pins without a limit, not judged, worst %.1f ps at %s" \
      $clock_name [llength $unlimited] $slew $name]
  }
  lassign $worst name pin_limit slew
  verdict slew_$clock_name [expr {$checked > 0 && [llength $over] == 0}] \
    [format "worst %.1f ps at %s against %.1f ps, %d pins over their limit%s" $slew $name $pin_limit [llength $over] [examples $over]]
}

# HOLD BUFFERS
# Timing repair names the buffers it inserts for hold hold1, hold2 and so on.
set hold 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold
  }
}
note "info  hold_buffers: $hold"

note ""
note "$design $corner $mode: $failed failed"
write_report
exit [expr {$failed > 0}]
