# scan chains by clock domain, in scan port order
# The stitcher, both modes' constraints, the shift simulation and the floorplan check all read this split,
# so the scan ports are timed on the clock of the chain that they carry.
set scan_chain_limit 1000
set scan_chains {fwd_clk 6 cfg_clk 1 core_clk 9}
