set signoff_out $::env(FLAT_SIGNOFF_OUT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set top rsq_top
set block rsq_slice
set planned_copies 4
set path_count 20

source flow/platform.tcl
foreach level [list $block $top] {
  source flow/$level.tcl
  set macros_of($level) $macro_masters
}
suppress_msg 1212

set lines {}
set failed 0
proc note {text} {
  global lines
  puts $text
  lappend lines $text
}

proc verdict {name ok message} {
  global failed
  if {!$ok} {
    incr failed
  }
  note "[expr {$ok ? {pass } : {FAIL }}] $name: $message"
}

proc finish {} {
  global lines report_file failed top corner mode
  note ""
  note "$top flat $mode $corner: $failed failed"
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
  exit [expr {$failed > 0}]
}

# The timer's with_output_to_variable runs its body in its own scope and
# drops any error, so output is captured here in the caller's scope instead.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set output [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  return $output
}

proc examples {items} {
  return [expr {[llength $items] > 0 ? " ([join [lrange $items 0 2] {, }])" : ""}]
}

proc stop {name message} {
  verdict $name 0 $message
  finish
}

# A self-test case may name inputs to leave out.
set left_out {}
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  source $::env(FLAT_CASE)
}

note "flat timing of $top at $corner in $mode mode, from $signoff_out"
note ""

# INPUTS
set netlists [list $signoff_out/$block/layout/final.v $signoff_out/$top/layout/final.v]
set sdc constraints/${top}_${mode}.sdc
set libraries [concat [cell_libs $corner $vt_order] [macro_libs [lsort -unique [concat $macros_of($block) $macros_of($top)]]]]
set missing {}
foreach file [concat $netlists [list $sdc] $libraries] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  stop inputs "[llength $missing] missing, first [lindex $missing 0]"
}

foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop liberty "$library cannot be read: $message"
  }
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    stop netlist "$netlist cannot be read: $message"
  }
}

# With black boxes refused, any cell or module that no Liberty or netlist
# defines stops the link.
if {[catch {link_design -no_black_boxes $top} message] || ![sta::network_is_linked]} {
  stop link "$top does not link: $message"
}
set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $block} {
    lappend copies [get_full_name $cell]
  }
}
verdict link [expr {[llength $copies] == $planned_copies}] \
  "[llength [get_cells -hierarchical *]] instances linked, $block placed as [join $copies {, }]"

# PARASITICS
# The top's SPEF covers its own nets and each copy of the block takes the
# block's SPEF under its instance path.
set spefs [list $signoff_out/$top/parasitics/$corner.spef {}]
foreach copy $copies {
  lappend spefs $signoff_out/$block/parasitics/$corner.spef $copy
}
set annotated 1
foreach {spef path} $spefs {
  set where [expr {$path eq "" ? $top : $path}]
  if {![file exists $spef] || $spef in $left_out} {
    verdict spef_$where 0 "$spef is missing"
    set annotated 0
    continue
  }
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {captured {read_spef {*}$options $spef}} messages]} {
    verdict spef_$where 0 "$spef cannot be read: $messages"
    set annotated 0
    continue
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $messages]
  verdict spef_$where [expr {[llength $warnings] == 0}] "$spef read with [llength $warnings] warnings[examples $warnings]"
}
if {!$annotated} {
  finish
}

# CONSTRAINTS
# The block's macros have typical views only. Their 10% derate comes from the
# block's own constraints, which are not read here. It is set ahead of the
# top's, since a derate on a cell outranks the global one whatever the order,
# and a later change would time the whole design again.
set typical_macros [get_lib_cells -quiet [lmap master $macros_of($block) {string cat */ $master}]]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late 1.10 -cell_delay $typical_macros

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop constraints "$sdc cannot be read: $message"
}

# ANNOTATION
# Every driven net needs its parasitics, in full. A driver that reaches no
# load, such as a dummy load of the clock tree, has no net to annotate.
proc has_loads {name} {
  foreach net [get_nets -quiet -of_objects [get_pins -quiet $name]] {
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0
        || [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] > 0} {
      return 1
    }
  }
  return 0
}

set annotation [captured {report_parasitic_annotation -report_unannotated}]
set sections 0
set unannotated {}
set floating 0
set unread {}
foreach line [split [string trim $annotation] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr sections
  } elseif {$sections > 0 && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[has_loads $pin]} {
      lappend unannotated $pin
    } else {
      incr floating
    }
  } else {
    lappend unread $line
  }
}
verdict annotation [expr {$sections == 2 && [llength $unread] == 0 && [llength $unannotated] == 0}] \
  "[llength $unannotated] driven nets without full parasitics[examples $unannotated],\
   $floating drivers without a load left out, [llength $unread] lines unread[examples [lrange $unread 0 0]]"

# CLOCKS
set clock_check [captured {check_setup -no_clock}]
set unclocked 0
foreach line [split [string trim $clock_check] "\n"] {
  if {![regexp {There (?:is|are) (\d+) unclocked register/latch pins?} $line -> unclocked]} {
    stop clocked "the clock check cannot be read: $line"
  }
}
verdict clocked [expr {$unclocked == 0}] "$unclocked register clock pins with no clock"

# SLACK
foreach {check side} {setup max hold min} {
  set slack [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  verdict $check [expr {$slack >= 0}] [format "worst slack %.1f ps, total negative slack %.1f ps" $slack $tns]
}

# PATHS ACROSS THE SLICE BOUNDARIES
proc copy_of {pin} {
  global copies
  foreach copy $copies {
    if {[string match $copy/* $pin]} {
      return $copy
    }
  }
  return top
}

set boundary [get_pins [lmap copy $copies {string cat $copy /*}]]
foreach {check side} {setup max hold min} {
  note ""
  note "worst $path_count $check paths across a slice boundary"
  note [format "%9s  %-9s %-9s %s" "slack ps" from to "startpoint -> endpoint"]
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    note [format "%9.1f  %-9s %-9s %s -> %s" [get_property $path slack] [copy_of $start] [copy_of $end] $start $end]
  }
  if {[llength $paths] == 0} {
    verdict ${check}_boundary 0 "no timed path crosses a slice boundary"
  }
}

finish
