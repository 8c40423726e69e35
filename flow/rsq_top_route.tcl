# CLOCK TREE AND REPAIR
# Route-4 lost 53 ps of hold from the tree to global route, on fabric input
# registers whose clock wires ran on M2 to M4 at 44 ohm/um against an
# estimate of 19.3, and the top then repaired to 25 ps. With that margin,
# 11,160 scan hops took a buffer, though launch and capture share their leaf.
# The clock nets are now held to M5 and above and estimated at 25 ohm/um,
# so the top repairs to the slice's 10 ps.
set hold_margin_ps 10

# From the tree on, repairs keep slews 25% under the limit: route-3's routed
# top had 498 pins over 320 ps at SS, the worst 428.5 ps (34% over), on the
# port selectors' cell_data wires of up to 290 um to the slices, which global
# route had read under the limit.
set slew_margin_pct 25

# The clock enters at the north edge and runs down the spine to a root at
# mid-height, then on a trunk of equal branches to one tap at each slice's
# clock-pin height, with BUFx12 every 105 um. The trunk nets take double
# width and spacing on M6 and M7 and the plain rule on M5: route-8 left 120
# rect-only violations on M5 (of 123) at the double-width trunk wires' vias
# after 27 passes, and stopped there.
set clock_spine {
  buffer BUFx12
  step 105.0
  width {M6 0.064 M7 0.064}
  spacing {M6 0.064 M7 0.064}
}

# The FIFO macros are clocked 75 ps at SS ahead of the top's registers, so
# that their 50 ps of hold needs few buffers with the 10 ps repair margin, on
# a tap and trunk of their own. The slices' pins hang where the tree's delay
# plus the slice's own meets the top's registers. On the tree builder's macro
# tree, the slices' delay went into delay buffers ahead of the register tree,
# and the top's flops saw about 1 ns of insertion and 600 ps of skew.
set early_clock_masters {fakeram7_64x256 75.0}
set view_balanced_blocks {rsq_slice}
# The registers' arrival is set 10 ps after what a slice needs, so that the
# slice lands early and takes delay buffers rather than missing late.
set slice_lead_margin 10.0
# The slices hang later than the registers' target, so that egr_ready, which
# the slices capture in the enables of their egress clock gates, meets setup:
# on clock-2's top it missed by 71 ps at every slice after global route. The
# slices' outputs bound the offset: on route-6 slice 0's register-bus return
# allowed 42 ps and the other slices' outputs 99 to 115 ps (section Clock
# offset between the levels of the constraints).
set block_pin_late {u_slice0 40.0 u_slice1 75.0 u_slice2 75.0 u_slice3 75.0}

# The register leaves are balanced to the 75% point of the free leaves'
# arrivals, within 8 ps, over three rounds: BUFx2 delay buffers (about 23 ps
# each at SS), and BUFx12 buffers at most 150 um from the net above for late
# leaves and late clock gates, a level of the tree taken as 40 ps.
set leaf_balance {core_clk 3 8.0 0.75 BUFx2_ASAP7_75t_L 23.0 BUFx12_ASAP7_75t_L 40.0 150.0}
# A late leaf is not moved onto a net that already has 12 inputs.
set max_up_loads 12
set max_up_fanout 12
# A clock gate still late after the leaf balancing hangs on a tap by timing.
set hang_late_gates 1
# No tap net takes more than two hung trunks of the gates and memories
# (section Hung pins of the tree stage).
set max_tap_trunks 2

# The tap delay chains and trunk starts of a branch point stand 5 um apart
# along its strip (cts.tcl, section Clock cells at a point).
set clock_point_spread 5.0

# The slices' and macros' trunks take BUFx12 every 80 um from their tap.
set trunk_buffer BUFx12
set trunk_step 80.0

# No register clock pin lies more than 45 um from the buffer that drives it.
set clock_leaf_reach 45.0
# No tree net of the builder's spreads its loads over more than 120 um in x
# plus y: clock-2's FIFO group 1 realignment net, over 200 um, routed at 100 fF
# and gave 509 ps of slew.
set clock_net_span 120.0

# Each clock gate's branch gets a root net of its own, and the 264 gated
# branches of the FIFO headers and realignment registers then crowded the
# strip beside the FIFO column with double-spaced clock wires, where global
# routing did not converge. No clock net takes a non-default rule here.
set clock_ndr none

# The tree's cells stay where the tree put them while repair buffers are
# legalized, and the tree stage repairs hold a second time on the legalized
# placement (the procedure legalize of the route stages).
set hold_clock_cells 1
set hold_rounds 2

# ROUTING
set route_adjustment 0.25
# The first global route takes no options of its own. Resistance-aware, it
# halved the slews over the limit after global routing (route-10: 720
# against 1,470; route-11: 600), but route-11's slew repair, which reroutes
# the nets of each repeater it adds, then took about 45 minutes for 872
# buffers, and its first incremental route 46 minutes on one thread, and
# left 685 pins over the limit; route-13, on the same tree without the mode,
# repaired 1,791 buffers in under half an hour and ended the whole stage in
# 53 minutes (run record Route-11). The slow reroutes go with a slow first
# route rather than with the mode alone: on clock-4's tree without the mode,
# the first route took 37 minutes over 29 rounds (route-13: 15 minutes, 14
# rounds) and the slew repair then sat over 30 minutes in the router's maze
# route (run record Route-14).
set grt_first_route {}
# Slews are repaired again after the incremental route (global_route.tcl).
set grt_slew_rounds 2

# With the router's pin access loaded, every buffer that repair adds on
# routed parasitics rewrites the access points of the whole block: hold
# repair of 2,248 endpoints had not ended after 45 minutes. The top's
# global route therefore uses the global router's own pin model.
set grt_pin_access 0

# The routed ECO routes every net again from its guides (eco_route.tcl).
# Routing only the 20,102 nets that route-13's repair touched, the router
# stopped twice on pins without access points (DRT-1231) and, at its third
# attempt, still had 77,964 violations after five passes (150,325 after the
# first, against 48,962 for the whole top's own first pass), so it was
# stopped (run record Route-11).
set eco_route_all 1

# Since every net is routed again, the wires are removed ahead of the ECO's
# incremental global route too (eco_unwire_first), which otherwise counts
# them as blockages and lays the new nets' guides round them: route-19's top
# ECO lost 358 ps of setup on hold cells whose rerouted nets detoured.
set eco_unwire_first 1

# repair_timing -hold on routed parasitics reroutes the dirty nets of the
# whole grid for every buffer it adds, and at the top had not ended after 70
# minutes. On
# placement parasitics instead, the router's incremental mode then crashed in
# detailed placement (signal 11 in addDirtyNet). Up to route-13, hold was
# therefore repaired at the tree stage only.
#
# The tree stage's estimate of the clock wires misses the routed tree by tens
# of picoseconds on single nets, both ways: on route-13 the spine's M6/M7
# trunk came 43 ps faster than estimated at FF, and two leaf nets of FIFO
# group 1's header-gate tree (clknet_3_6 and 3_7 of fifo_gates1) 50 ps slower,
# so that 596 fabric-input to realignment register paths lost 40 to 95 ps of
# hold from the tree stage to the detailed route (run record Route-14). Hold
# is therefore repaired again on the global route's parasitics, with delay
# cells at the loads, a round at a time (global_route.tcl), and what the
# detailed route leaves goes to the routed ECO.
set grt_repair_hold 1
set grt_hold_at_loads 1

# The routed ECO repairs hold with delay cells at the loads alone, each
# driving one short wire (eco.tcl).
set eco_hold_at_loads 1
