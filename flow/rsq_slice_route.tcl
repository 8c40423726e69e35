# CLOCK TREE AND REPAIR
# Flat timing reads hold inside a block a few picoseconds worse than the
# block alone, so the block keeps a margin.
set hold_margin_ps 10

# ROUTING
set route_adjustment 0.25

# The memories' clock pins come off the net before the tree and hang on the
# register tree after it, 75 ps at SS ahead of the registers' target, so that
# their 50 ps of input hold needs few buffers at the 10 ps margin. Left on
# the builder's macro tree, 762 of their inputs were below zero at FF before
# repair (route-5). Their trunks take BUFx12 every 80 um.
set early_clock_masters {fakeram_256x128 75.0 fakeram_256x64 75.0 fakeram7_256x32 75.0}
set trunk_buffer BUFx12
set trunk_step 80.0

# The register leaves are balanced to the 75% point of the free leaves'
# arrivals, within 8 ps, over three rounds, as at the top.
set leaf_balance {core_clk 3 8.0 0.75 BUFx2_ASAP7_75t_L 23.0 BUFx12_ASAP7_75t_L 40.0 150.0}
set max_up_loads 12
set max_up_fanout 12

# No register clock pin lies more than 45 um from the buffer that drives it.
set clock_leaf_reach 45.0

# The routed ECO routes every net again from its guides (eco_route.tcl).
# Routing only the nets that the repair touched left wires that the router
# could not clear on nets that kept theirs: route-16's ECO route ended with
# 384 violations after 64 passes and route-17's held at 206 from its fifth
# pass to its 64th, most of them clock root wires against the supply rails
# and the outputs of new hold cells, while the slice's own detailed route
# had ended clean (run record Route-17).
set eco_route_all 1

# Since every net is routed again, the wires are removed ahead of the ECO's
# incremental global route too (eco_unwire_first), which otherwise counts
# them as blockages and lays the new nets' guides round them: route-19's top
# ECO lost 358 ps of setup on hold cells whose rerouted nets detoured.
set eco_unwire_first 1
