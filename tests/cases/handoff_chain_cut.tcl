# expect: the chain from scan_in\[1\] ends after 1000 flops
set net [[[ord::get_db_block] findBTerm {scan_in[1]}] getNet]
for {set count 0} {$count < 1000} {incr count} {
  set flop [lindex [scan_stage_loads $net] 0 1]
  set net [[$flop findITerm QN] getNet]
}
[[lindex [scan_stage_loads $net] 0 1] findITerm SI] disconnect
