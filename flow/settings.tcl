# outline
set design fhc_slice
set core_utilization 0.56
set core_aspect 1.25
set die_margin 2.16
# The outline was frozen with the release 2.0 netlist, so the rule takes that netlist's standard-cell area and later
# netlists keep the outline and the pins.
set outline_cell_area 6343.86

# floorplan bands and channels, in microns
set lane_band 35.0
set grid_channel 12.0
set corner_height 40.0
set macro_halo 2.0
set macro_gap 2.16

# routing
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# scan chains per domain
source [file join [file dirname [info script]] .. constraints scan_chains.tcl]

# placement
set place_density 0.68
