source [file join [file dirname [info script]] backend.tcl]

read_db $build/route/$design.global.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# global route of the repaired placement, then detailed route
global_route -congestion_report_file $build/route/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
read_constraints_on_wires
report_corners global_repaired
report_clock_trees global_repaired
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/route/antenna.rpt

# timing on extracted wires
extract_for_timing
report_corners detailed_route
report_clock_trees detailed_route
report_design_area

write_db $build/route/$design.odb
write_def $build/route/$design.def
write_verilog $build/route/$design.v
