source [file dirname [info script]]/route_common.tcl
source [file dirname [info script]]/parasitics.tcl

proc slew_violations {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  return [regexp -all {VIOLATED} $text]
}

proc eco_figures {when} {
  return [format "%s: setup %.1f ps, hold %.1f ps, %d endpoints below zero hold slack, %d slew violations" \
    $when [sta::worst_slack -max] [sta::worst_slack -min] \
    [llength [hold_endpoint_paths 0]] [slew_violations]]
}
