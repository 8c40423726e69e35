set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/$::env(LEVEL).tcl
set out $::env(LEVEL_DIR)
file mkdir $out/reports
set_thread_count $::env(THREADS)

proc load_libraries {corner} {
  global tech_lef vt_order macro_masters hard_blocks
  read_lef $tech_lef
  foreach lef [cell_lefs $vt_order] {
    read_lef $lef
  }
  foreach lef [macro_lefs $macro_masters] {
    read_lef $lef
  }
  foreach block $hard_blocks {
    read_lef [block_view $block lef]
  }
  load_timing_libraries $corner
}

proc load_timing_libraries {corner} {
  global vt_order macro_masters hard_blocks platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs $corner $vt_order] [macro_libs $macro_masters]] {
    read_liberty $lib
  }
  foreach block $hard_blocks {
    read_liberty [block_view $block lib $corner]
  }
}

# A hardened block is read from the views written from its own database,
# never from its RTL. The top places against views of the placed block and
# builds its tree against those of the routed block.
proc block_view {block kind {corner SS}} {
  set views views
  if {[info exists ::env(BLOCK_VIEWS)]} {
    set views $::env(BLOCK_VIEWS)
  }
  set folder [file dirname $::env(LEVEL_DIR)]/$block/$views
  switch $kind {
    lef {set path $folder/$block.lef}
    lib {set path $folder/${block}_[string tolower $corner].lib}
  }
  if {![file exists $path]} {
    error "the view $path of the hard block $block is missing"
  }
  return $path
}

proc load_design {odb corner} {
  read_db $odb
  load_timing_libraries $corner
}

# Every object the SDC names must exist, so a warning about a missing port,
# pin, cell or clock stops the stage.
proc read_constraints {sdc} {
  global out
  set failed [catch {tee -quiet -variable messages [list read_sdc $sdc]} result]
  puts -nonewline $messages
  if {$failed} {
    error "reading $sdc failed: $result"
  }
  set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing).*$} $messages]
  set report [open $out/reports/sdc_unmatched.txt w]
  puts $report "objects that the SDC names and the design lacks: [llength $unmatched]"
  puts $report [join $unmatched "\n"]
  close $report
  if {[llength $unmatched] > 0} {
    error "the SDC $sdc names [llength $unmatched] objects that do not exist, first [lindex $unmatched 0]"
  }
}

# The mode constraints hold the test controls at zero, which hides their nets
# from repair: scan_en would reach thousands of SE pins unbuffered, and shift
# paths would get no hold repair. The flow frees them while it builds, and
# takes their paths out of setup repair, since the shift mode times them at
# 10 ns and the functional budgets do not apply to them.
proc free_test_controls {} {
  foreach port {scan_en scan_mode} {
    set pins [get_ports -quiet $port]
    if {[llength $pins] > 0} {
      unset_case_analysis $pins
      set_false_path -setup -from $pins
    }
  }
}

# The platform's estimate values, with each level's own fitted to a routed
# database and its extracted SPEF by scripts/layer_rc_fit.py: layer_rc
# replaces a layer's resistance and capacitance per micron, and clock_wire_rc
# gives the clock nets' resistance and capacitance per micron, their vias
# included. Without clock_wire_rc, clock wires are estimated on M5.
proc set_parasitics_model {} {
  global platform_dir layer_rc clock_wire_rc
  source $platform_dir/setRC.tcl
  if {[info exists layer_rc]} {
    dict for {layer values} $layer_rc {
      lassign $values resistance capacitance
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
  }
  if {[info exists clock_wire_rc]} {
    lassign $clock_wire_rc resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  } else {
    set_wire_rc -clock -layer M5
  }
  # M8 and M9 have no resistance in the platform, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

proc set_flow_dont_use {} {
  global dont_use
  set_dont_use $dont_use
}

proc block_insts {} {
  return [[ord::get_db_block] getInsts]
}

proc insts_of_masters {masters} {
  set found {}
  foreach inst [block_insts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_inst_names $found]
}

proc compare_inst_names {first second} {
  return [string compare -nocase [$first getName] [$second getName]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Utilization counts macros and hard blocks with the standard cells, against
# the core area.
proc utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [expr {$used / $core_area}]
}

proc check_supplies {} {
  global out
  set unconnected {}
  foreach inst [block_insts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
        lappend unconnected "[$inst getName]/[$mterm getName]"
      }
    }
  }
  set report [open $out/reports/supply_check.txt w]
  puts $report "unconnected supply pins: [llength $unconnected]"
  puts $report [join $unconnected "\n"]
  close $report
  if {[llength $unconnected] > 0} {
    error "[llength $unconnected] supply pins are not connected, first [lindex $unconnected 0]"
  }
}

proc check_constrained {} {
  global out
  tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  set report [open $out/reports/check_setup.txt w]
  puts $report $messages
  close $report
  if {[string trim $messages] ne ""} {
    error "check_setup found problems, see $out/reports/check_setup.txt:\n[string range $messages 0 400]"
  }
}

proc report_timing_summary {name} {
  global out
  set report $out/reports/${name}_timing.txt
  tee -file $report -quiet {report_worst_slack -max -digits 1}
  tee -append -file $report -quiet {report_tns -digits 1}
  tee -append -file $report -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1}
}

proc write_stage {name} {
  global out
  write_db $out/$name.odb
}

proc vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [block_insts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Slack, the worst paths with their start and end points and logic depth,
# utilization and the SLVT share.
proc place_summary {file} {
  global slvt_limit
  set report [open $file w]
  puts $report [format "worst setup slack (SS)     %8.1f ps" [sta::worst_slack -max]]
  puts $report [format "total negative slack (SS)  %8.1f ps" [sta::total_negative_slack -max]]
  puts $report [format "utilization                %8.1f %%" [expr {100 * [utilization]}]]
  lassign [vt_share] cells slvt
  puts $report [format "standard cells             %8d" $cells]
  puts $report [format "SLVT share                 %8.1f %%  (limit %.0f%%)" [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
  puts $report ""
  puts $report [format "%9s %5s  %-60s %s" slack cells startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr depth
      }
    }
    puts $report [format "%9.1f %5d  %-60s %s" [get_property $path slack] $depth \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $report
}

# The totals of the global router's final congestion table.
proc report_overflow {route_log file} {
  set pattern {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)}
  if {![regexp -line $pattern $route_log -> resource demand usage horizontal vertical overflow]} {
    error "no congestion totals in the global route log"
  }
  set report [open $file a]
  puts $report ""
  puts $report [format "global route: usage %.2f%%, overflow %d (horizontal %d, vertical %d)" $usage $overflow $horizontal $vertical]
  close $report
}

# The display settings exist only in the GUI, which is started offscreen for
# the picture and closed again.
proc save_layout_image {file} {
  # At most 0.2 um a pixel, or the cells of a large die are not drawn.
  set height [microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {min($height / 1000.0, 0.2)}]
  set commands [list \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Shape Types/Routing/*" visible false} \
    {gui::set_display_controls "Misc/Instances/*" visible false} \
    {gui::fit} \
    [list save_image -resolution $resolution $file]]
  gui::show [join $commands "\n"] false
}

# The repairs keep a margin under the slew limit, since routing raises the
# slews that placement parasitics give, and a level may bound the length of
# any wire between repeaters (max_wire_length_um).
proc repair_design_margin {} {
  global slew_margin_pct max_wire_length_um
  set options {}
  if {[info exists slew_margin_pct]} {
    lappend options -slew_margin $slew_margin_pct
  }
  if {[info exists max_wire_length_um]} {
    lappend options -max_wire_length $max_wire_length_um
  }
  repair_design {*}$options
}
