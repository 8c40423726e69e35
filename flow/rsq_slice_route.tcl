# CLOCK TREE AND REPAIR
# Flat timing reads hold inside a block a few picoseconds worse than the
# block alone, so the block keeps a margin.
set hold_margin_ps 10

# ROUTING
set route_adjustment 0.25

# The macros stay on the tree builder's own macro tree, balanced to the flops.
# Hung above the leaves instead, the far ones got long unbuffered clock wires
# and up to 615 ps of latency.
set early_clock_masters {}
