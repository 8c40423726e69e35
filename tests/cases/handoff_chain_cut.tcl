# expect: the chain from scan_in\[1\] ends after 1000 flops
source flow/scan_order.tcl
set chain [trace_chain {scan_in[1]} {scan_out[1]} [llength [[ord::get_db_block] getInsts]]]
[[lindex $chain 1000] findITerm SI] disconnect
