# CLOCK TREE AND REPAIR
# Route-4 went from -28.1 ps of hold after the tree (TNS -44 ps) to -80.9 ps
# after global route (TNS -26,673 ps) with the same hold buffers, mostly the
# fabric input registers, whose clocks the routed estimate makes later. The
# tree stage therefore repairs to 25 ps.
set hold_margin_ps 25

# From the tree on, repairs keep slews 25% under the limit: route-3's routed
# top had 498 pins over 320 ps at SS, the worst 428.5 ps (34% over), on the
# port selectors' cell_data wires of up to 290 um to the slices, which global
# route had read under the limit.
set slew_margin_pct 25

# The FIFO macros are clocked 60 ps ahead of the top's registers, so that
# their 50 ps of hold needs few buffers, on a tap and trunk of their own: hung
# two levels above their nearest register leaf instead, some got a long
# unbuffered clock wire (400 ps of slew) and hold repair then put up to four
# HB4 cells on their write data. The slices' pins hang where the tree's delay
# plus the slice's own meets the top's registers. On the tree builder's macro
# tree, the slices' delay went into delay buffers ahead of the register tree,
# and the top's flops saw about 1 ns of insertion and 600 ps of skew.
set early_clock_masters {fakeram7_64x256 60.0}
set view_balanced_blocks {rsq_slice}

# The register leaves are balanced to the 75% point of their arrivals, within
# 8 ps, over three rounds: BUFx2 delay buffers (about 23 ps each at SS), and
# BUFx12 buffers at most 150 um from the net above for late leaves, a level
# of the tree taken as 40 ps.
set leaf_balance {core_clk 3 8.0 0.75 BUFx2_ASAP7_75t_L 23.0 BUFx12_ASAP7_75t_L 40.0 150.0}
# A late leaf is not moved onto a net that already has 12 inputs.
set max_up_loads 12
set max_up_fanout 12

# No register clock pin lies more than 45 um from the buffer that drives it.
set clock_leaf_reach 45.0

# The slices' trunks take BUFx12 every 80 um.
# Slice 3's pin lies about 650 um from the root, too far for any tap to reach
# it by its target. The registers are moved later by a chain of BUFx12 after
# the root's first buffer, by what the farthest slice's trunk needs at
# 0.6 ps a micron, plus 10 ps.
set root_lead {0.6 10.0 BUFx12}
set trunk_buffer BUFx12
set trunk_step 80.0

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
