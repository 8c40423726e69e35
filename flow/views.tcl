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
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
write_timing_model -library_name ${design}_[string tolower $corner] $folder/${design}_[string tolower $corner].lib
