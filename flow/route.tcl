source [file join [file dirname [info script]] backend.tcl]

read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
file mkdir $build/route

# global route
global_route -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route

# repair on global routes
# Both corners and both modes are loaded, so setup is repaired at the slow corner and hold at both.
add_shift_mode route
set hold_margin 12
repair_design -case_ports
repair_timing -setup -hold -hold_margin $hold_margin
split_test_enables 16
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/route/congestion_repaired.rpt
estimate_parasitics -global_routing

# As at the clock tree stage, the first hold pass stops at an end that it cannot mend without taking the other
# mode's setup slack; a second pass on the placed buffers takes the ends behind it.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corners global_repaired
report_clock_trees global_repaired
write_db $build/route/$design.global.odb

# detailed route
# The router ends a call whose violations fall slowly after four rounds. The bottom ends of the two pin channels
# that face banks 2 and 8 hold over 130% of what it can fill (see runs route-5 and route-6): the read data pins of
# five pin edges lie within 41 um of the south edge, and only M6 crosses the macros. A second call with a time
# limit starts again from the wires of the first while that gains; on a clean route it has nothing to do.
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter 64 -droute_time_limit 1200 -verbose 1
check_antennas -report_file $build/route/antenna.rpt

# timing on extracted wires
extract_parasitics -for_timing
report_corners detailed_route
report_clock_trees detailed_route
report_design_area

write_db $build/route/$design.odb
write_def $build/route/$design.def
write_verilog $build/route/$design.v
