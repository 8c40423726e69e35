# CLOCK TREE AND REPAIR
set hold_margin_ps 5

# The FIFO macros see the clock one buffer before the flops. Each slice pin
# goes as many levels up as its own tree is deep, so its flops line up with
# the top's.
set hung_clock_levels {fakeram* 1 rsq_slice 5}

# ROUTING
set route_adjustment 0.25
