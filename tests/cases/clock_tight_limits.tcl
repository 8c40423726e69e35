# expect: FAIL  skew_core_clk
set clock_skew_limit_ps 1
