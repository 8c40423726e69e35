# expect: FAIL  slew_core_clk
# A clock-path limit below the slew of the tree's leaves.
set_max_transition -clock_path 10 [get_clocks core_clk]
