source [file dirname [info script]]/common.tcl

# Each mode's own constraints on the placed design, with nothing freed, as
# sign-off reads them.
set mode $::env(MODE)
load_design $::env(MODE_ODB) SS
read_constraints $::env(SDC_FILE) sdc_unmatched_$mode
check_constrained check_setup_$mode
