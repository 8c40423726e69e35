# expect: FAIL  utilization_setting
source flow/rsq_slice.tcl
set utilization 0.60
