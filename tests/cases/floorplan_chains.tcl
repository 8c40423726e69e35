# expect: FAIL  chains_planned_core_clk
source flow/rsq_slice.tcl
set scan_chains {core_clk {0 1 2}}
