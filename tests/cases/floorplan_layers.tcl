# expect: FAIL  signal_layers
source flow/rsq_slice.tcl
set signal_layers {M1 M7}
set route_layers {M2 M7}
