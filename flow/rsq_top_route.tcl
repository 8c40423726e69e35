# CLOCK TREE AND REPAIR
set hold_margin_ps 5

# The FIFO macros and the slices stay on the tree builder's macro tree, which
# balances each slice pin to the insertion delay that the slice's views give.
set hung_clock_levels {}

# ROUTING
set route_adjustment 0.25
