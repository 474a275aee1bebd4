source [file join [file dirname [info script]] backend.tcl]

# Hold repair in both modes at the corners of env CORNERS, on the clock tree database with wires estimated from
# the placement (env STAGE cts) or on the globally routed one (route). The repair counts each buffer at the fast
# corner's delay, so an end whose worst hold lies at the slow corner took about twice the delay that it lacked.
# In the scan constraints, which time the capture cycle as well as shift, the lane inputs and the lane FIFO
# crossings miss hold at SS by the OCV of two scan_clk branches:
# each lane input's rising-edge branch took eight buffers for a miss of 69 ps at SS and 31 ps at FF, which four
# mend (run cts-7). The make rules therefore run the slow corner alone first, and then both corners for what the
# fast corner still misses.
set stage $::env(STAGE)
set database [dict get [list cts $build/cts/$design.odb route $build/route/$design.global.odb] $stage]
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
proc estimate {} {
  if {$::stage eq "cts"} {
    estimate_parasitics -placement
  } else {
    global_route
    estimate_parasitics -global_routing
  }
}
estimate
read_constraints_on_wires
set label ${stage}_hold_[join $corners _]
report_corners ${label}_before

# Hold is repaired with some margin, since the extracted wires of the route shift the early paths of the fast
# corner by a few picoseconds.
set hold_margin 12
repair_timing -hold -hold_margin $hold_margin

# The first pass stops at the worst end that it cannot mend without taking setup slack that the other mode
# needs, a lane FIFO Gray bus that shift wants longer and the functional bound shorter, and leaves the ends
# behind it. With its buffers placed, a second pass takes those (run cts-6).
detailed_placement
estimate
repair_timing -hold -hold_margin $hold_margin

# A hold buffer at the far end of a grid write data net puts a pin with a slew limit where only macro pins
# stood, and such a net's far end is over the limit at SS (run signoff-18: 334 ps at a buffer before grid
# bank 3's wd_in[85]), so the limits are repaired after hold.
repair_design -case_ports
detailed_placement
check_placement -verbose
estimate
report_corners ${label}_after
report_clock_trees ${stage}_repaired
report_design_area

if {$stage eq "cts"} {
  write_db $build/cts/$design.odb
  write_def $build/cts/$design.def
  write_verilog $build/cts/$design.v
} else {
  write_db $database
}
