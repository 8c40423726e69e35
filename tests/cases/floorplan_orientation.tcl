# expect: FAIL  check_orientation
source flow/rsq_slice.tcl
dict set planned_orientations check R0
