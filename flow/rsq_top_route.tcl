# CLOCK TREE AND REPAIR
set hold_margin_ps 5

# The FIFO macros hang two levels above their nearest register leaf, so that
# they are clocked a little early and their 50 ps of hold needs few buffers.
# Their write data comes from the realignment registers, whose gated branch
# the tree builder clocks about 80 ps ahead of the register leaves at FF.
# The slices' pins hang where the tree's delay plus the slice's own matches
# the top's flops. On the tree builder's macro tree, the slices' delay went
# into delay buffers ahead of the register tree, and the top's flops saw
# about 1 ns of insertion and 600 ps of skew.
set hung_clock_levels {fakeram7_64x256 2}
set view_balanced_blocks {rsq_slice}

# Each clock gate's branch gets a root net of its own, and the 264 gated
# branches of the FIFO headers and realignment registers then crowded the
# strip beside the FIFO column with double-spaced clock wires, where global
# routing did not converge. No clock net takes a non-default rule here.
set clock_ndr none

# ROUTING
set route_adjustment 0.25
