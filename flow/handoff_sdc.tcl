source [file dirname [info script]]/common.tcl

# The constraints are written as sign-off reads them: on the routed database
# with its extracted parasitics and the tree built, so that every port delay
# names the register at the mean clock arrival as its reference pin, and the
# written file no longer needs the sign-off's SDC helper.
load_design $::env(HANDOFF_ODB) SS
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
