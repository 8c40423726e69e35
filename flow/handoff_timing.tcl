source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/$::env(LEVEL).tcl

# NETLIST
# A hard block is read from the views handed over beside the level.
set folder $::env(HANDOFF_FOLDER)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set suffix [string tolower $corner]
foreach lib [concat [cell_libs $corner $vt_order] [macro_libs $macro_masters]] {
  read_liberty $lib
}
foreach block $hard_blocks {
  read_liberty [file dirname $folder]/$block/${block}_$suffix.lib
}
read_verilog $folder/$design.v
link_design $design

# PARASITICS
# A driver may lack parasitics only where it has no load (an unread input, a
# spare gate, an unused memory output bit).
read_spef $folder/${design}_$suffix.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of partially unannotated drivers in the annotation report"
}
if {$partial > 0} {
  error "$partial drivers are partly without parasitics"
}
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[llength [get_pins -quiet $name]] > 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    error "unparsed line in the annotation report: $line"
  }
  if {[llength $net] > 0 && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  error "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
}

# CONSTRAINTS
# Every object that the written SDC names must exist in the netlist.
set sdc $::env(HANDOFF_SDC)
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error "reading $sdc failed: $result"
}
if {[regexp -line {^.*(?:[Ww]arning|not found).*$} $messages unmatched]} {
  error "$sdc does not fit the netlist: $unmatched"
}
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set problems [string trim [sta::redirect_string_end]]
if {$problems ne ""} {
  error "check_setup found problems:\n[string range $problems 0 400]"
}

sta::redirect_string_begin
check_setup -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
if {[string trim $report] ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> unconstrained]} {
  error "unparsed unconstrained endpoint report: [string range $report 0 200]"
}
if {$unconstrained > 0} {
  error "$unconstrained unconstrained endpoints in $mode mode"
}

# FIGURES
set figures [format "%-9s %-5s %-2s  setup %8.1f ps (TNS %10.1f)  hold %8.1f ps (TNS %10.1f)  slew violations %4d  unconstrained endpoints %6d" \
  $design $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] \
  [sta::max_slew_violation_count] $unconstrained]
puts $figures
set file [open $::env(HANDOFF_READBACK) w]
puts $file $figures
close $file
