source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/parasitics.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output.
set corner $::env(VIEW_CORNER)
load_design $::env(VIEW_ODB) $corner

# The constraints leave the clock port without a driving cell here, because
# write_timing_model adds the driver's delay to every arc.
set ::writing_views 1
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
read_constraints $::env(SDC_FILE)
set_parasitics_model
set folder $out/$::env(VIEW_FOLDER)
file mkdir $folder
if {[file tail $::env(VIEW_ODB)] eq "final.odb"} {
  read_routed_parasitics $folder/${design}_[string tolower $corner].spef {}
} else {
  estimate_parasitics -placement
}
# The abstract's obstructions cover the block's whole outline on each layer
# that it blocks. The bounding box of the occupied shapes, which
# write_abstract_lef gives, grows from the placed to the routed block (by
# 0.9 um at the south edge in route-1), and the top is placed against the
# placed block's view but signed off against the routed one's.
proc outline_obstructions {lef} {
  set die [[ord::get_db_block] getDieArea]
  set rect [format "RECT  %g %g %g %g ;" [microns [$die xMin]] [microns [$die yMin]] \
    [microns [$die xMax]] [microns [$die yMax]]]
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text [expr {$start + 1}]]
  if {$start < 0 || $end < 0} {
    error "$lef has no obstructions"
  }
  set obstructions [string range $text $start $end]
  if {[regsub -all -line {^(\s+)RECT\s.*$} $obstructions "\\1$rect" obstructions] == 0} {
    error "$lef has no obstruction rectangles"
  }
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text [expr {$end + 1}] end]"
  close $file
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  outline_obstructions $folder/$design.lef
}
write_timing_model -library_name ${design}_[string tolower $corner] $folder/${design}_[string tolower $corner].lib
