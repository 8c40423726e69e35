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

# With the router's pin access loaded, every buffer that repair adds on
# routed parasitics rewrites the access points of the whole block: hold
# repair of 2,248 endpoints had not ended after 45 minutes. The top's
# global route therefore uses the global router's own pin model.
set grt_pin_access 0

# Hold repair on routed parasitics reroutes the dirty nets of the whole grid
# for every buffer it adds, and at the top had not ended after 70 minutes. On
# placement parasitics instead, the router's incremental mode then crashed in
# detailed placement (signal 11 in addDirtyNet). Hold is therefore repaired
# at the tree stage only, and what routing leaves goes to the routed ECO.
set grt_repair_hold 0
