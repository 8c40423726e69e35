source [file dirname [info script]]/common.tcl

# Each mode's own constraints on the placed design, with nothing freed, as
# sign-off reads them. The shared procs write into a folder of the mode's own,
# and their reports are then copied beside the level's under the mode's name.
set mode $::env(MODE)
set level_reports $out/reports
set out $out/mode_$mode
file mkdir $out/reports

load_design $::env(MODE_ODB) SS
set failed [catch {
  read_constraints $::env(SDC_FILE)
  check_constrained
} message]

foreach name {sdc_unmatched check_setup} {
  if {[file exists $out/reports/$name.txt]} {
    file copy -force $out/reports/$name.txt $level_reports/${name}_$mode.txt
  }
}
if {$failed} {
  error $message
}
