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
# Both corners are loaded, so setup is repaired at the slow one and hold at both.
set hold_margin 12
repair_design -case_ports
repair_timing -setup -hold -hold_margin $hold_margin
split_test_enables 16
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/route/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners global_repaired
report_clock_trees global_repaired
write_db $build/route/$design.global.odb

# detailed route
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/route/antenna.rpt

# timing on extracted wires
extract_parasitics -for_timing
report_corners detailed_route
report_clock_trees detailed_route
report_design_area

write_db $build/route/$design.odb
write_def $build/route/$design.def
write_verilog $build/route/$design.v
