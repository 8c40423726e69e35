set level $::env(BUDGET_LEVEL)
set corner $::env(BUDGET_CORNER)
set mode $::env(BUDGET_MODE)
set odb $::env(BUDGET_ODB)
set spef $::env(BUDGET_SPEF)
set report_file $::env(BUDGET_REPORT)
set block rsq_slice
set copies {u_slice0 u_slice1 u_slice2 u_slice3}

set ::env(LEVEL) $level
set ::env(LEVEL_DIR) [file dirname $report_file]
set ::env(THREADS) 1
source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl

# PORT GROUPS
# Slice pins by the top path that meets them, in the order of the slice's constraints.
# scan_en is held at 0 in func mode and timed only in shift mode.
set groups {
  cell       in  {cell_valid cell_sop cell_data*}
  safe       in  {safe_time* safe_valid}
  rbus_in    in  {rbus_req rbus_write rbus_addr* rbus_wdata*}
  reset      in  {core_rst_n}
  release    out {flushing release_time*}
  rbus_out   out {rbus_ack rbus_rdata*}
  egress     out {egr_valid egr_sop egr_data*}
  egr_ready  in  {egr_ready}
  scan_in    in  {scan_in*}
  scan_out   out {scan_out*}
}
if {$mode eq "shift"} {
  lappend groups scan_en in {scan_en}
}

set lines {}
proc note {text} {
  global lines
  puts $text
  lappend lines $text
}

proc finish {code} {
  global lines report_file
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
  exit $code
}

proc stop {message} {
  note "BUDGETS FAIL: $message"
  finish 1
}

# A self-test case may replace any input named above.
if {[info exists ::env(BUDGET_CASE)] && $::env(BUDGET_CASE) ne ""} {
  source $::env(BUDGET_CASE)
}

# INPUTS
# The top's figures count from the slice's register latency, which the
# slice's own run gives.
if {$level ne $block} {
  set latencies [expr {[info exists ::env(BUDGET_SLICE_LATENCY)] ? $::env(BUDGET_SLICE_LATENCY) : ""}]
  if {[llength $latencies] != 2 || ![string is double -strict [lindex $latencies 0]]
      || ![string is double -strict [lindex $latencies 1]]} {
    stop "the slice's late and early latency are not given as two numbers: '$latencies'"
  }
  lassign $latencies latency_late latency_early
}
set libraries [concat [cell_libs $corner $vt_order] [macro_libs $macro_masters]]
if {$level ne $block} {
  set libraries [concat $libraries [list $::env(BUDGET_VIEWS)/${block}_[string tolower $corner].lib]]
}
# A placed database takes the flow's own wire estimates in place of a SPEF.
set estimated [expr {$spef eq "estimate"}]
set inputs [concat [list $odb constraints/${level}_$mode.sdc] $libraries]
if {!$estimated} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}
read_db $odb
foreach library $libraries {
  read_liberty $library
}

# PARASITICS AND CONSTRAINTS
# The parasitics go first, since each port delay counts from a register
# that the constraints choose by its clock arrival as they are read.
if {$estimated} {
  set_parasitics_model
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set side [expr {$corner eq "FF" ? "min" : "max"}]
note "$level $mode $corner, $side paths, ps"
sta::worst_slack -$side

proc clock_arrival {name side} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    stop "no clock arrives at $name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# The mean late or early clock arrival over the level's flip-flops, macros,
# clock gates and hard blocks left out.
proc register_mean {side} {
  global macro_masters block
  set skip [concat $macro_masters [list $block]]
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $skip || [string match ICG* $master]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
      continue
    }
    set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
    incr count
  }
  if {$count == 0} {
    stop "no register to average"
  }
  return [expr {$total / $count}]
}

proc worst_path {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  return [lindex $paths 0]
}

# The arrival at the first point of the path that lies on one of the pins.
proc arrival_on {path pins} {
  set names [lmap pin $pins {get_full_name $pin}]
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] in $names} {
      return [get_property $point arrival]
    }
  }
  return {}
}

# SLICE LEVEL
# The mean register latency behind the clock pin, and each group's own slack
# against its present budget.
if {$level eq $block} {
  set port_late [clock_arrival core_clk max]
  set port_early [clock_arrival core_clk min]
  note [format "slice register latency from the clock pin, late %.1f, early %.1f" \
    [expr {[register_mean max] - $port_late}] [expr {[register_mean min] - $port_early}]]
  foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    set path [worst_path $side $option $ports]
    if {$path eq ""} {
      stop "$group: no $side path"
    }
    note [format "%-10s %-3s slack %8.1f  %s -> %s" $group $direction [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  finish 0
}

# TOP LEVEL
# Every figure counts from the launching clock edge at the clock port. The
# slice's constraints count a port delay from a register near its mean,
# launching late and capturing early, with the clock ideal at its pin. The
# reference that makes the slice's own check no looser than the top's is
# the slice pin's early arrival plus the slice's late latency for a setup
# check into the slice, and the other pairings follow alike. The delay
# presented to the slice is the arrival at its pin less that reference for
# an input, and the period less setup uncertainty, the arrival and the
# path's slack for an output. At FF the same figures are the most that the
# slice may assume as its minimum delays.
set period [get_property [get_clocks core_clk] period]
# The uncertainties that both levels' constraints set.
set setup_uncertainty 35
set hold_uncertainty 8
set top_late [register_mean max]
set top_early [register_mean min]
note [format "slice latency late %.1f early %.1f, top register mean late %.1f early %.1f, period %.1f" \
  $latency_late $latency_early $top_late $top_early $period]
note [format "%-10s %-8s %-3s %8s %8s %8s %8s %8s %8s  %s" group copy dir slice_pin reference top_clock top_delay slew budget "startpoint -> endpoint"]

# The clock arrival at the register that a path starts or ends on, or the
# top's register mean for a port.
proc register_clock {name side} {
  global top_late top_early
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return [expr {$side eq "max" ? $top_late : $top_early}]
  }
  set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
  if {[llength $clock_pins] != 1} {
    stop "$name is on no register"
  }
  return [clock_arrival [get_full_name [lindex $clock_pins 0]] $side]
}

set other [expr {$side eq "max" ? "min" : "max"}]
foreach copy $copies {
  set pin_same [clock_arrival $copy/core_clk $side]
  set pin_other [clock_arrival $copy/core_clk $other]
  foreach {group direction patterns} $groups {
    set pins [get_pins [lmap pattern $patterns {string cat $copy/ $pattern}]]
    set option [expr {$direction eq "in" ? "-to" : "-through"}]
    set path [worst_path $side $option $pins]
    if {$path eq ""} {
      stop "$group at $copy: no $side path"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set pin_arrival [arrival_on $path $pins]
    set end_arrival [get_property [lindex [get_property $path points] end] arrival]
    set slack [get_property $path slack]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_$side}]]
    if {$direction eq "in"} {
      set slice_pin $pin_other
      set reference [expr {$slice_pin + ($side eq "max" ? $latency_late : $latency_early)}]
      set top_clock [register_clock $start $side]
      set top_delay [expr {$pin_arrival - $top_clock}]
      set delay [expr {$pin_arrival - $reference}]
    } else {
      set slice_pin $pin_same
      set reference [expr {$slice_pin + ($side eq "max" ? $latency_early : $latency_late)}]
      set top_clock [register_clock $end $other]
      set top_delay [expr {$end_arrival - $pin_arrival}]
      if {$side eq "max"} {
        set delay [expr {$period - $setup_uncertainty - $slack - ($pin_arrival - $reference)}]
      } else {
        set delay [expr {$slack - ($pin_arrival - $reference) + $hold_uncertainty}]
      }
    }
    note [format "%-10s %-8s %-3s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s -> %s (slack %.1f)" $group $copy $direction \
      $slice_pin $reference $top_clock $top_delay $slew $delay $start $end $slack]
  }
}
finish 0
