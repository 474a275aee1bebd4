source [file join [file dirname [info script]] backend.tcl]

read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
add_shift_mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
file mkdir $build/route

# global route
global_route -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints_on_wires
report_corners global_route

# setup repair on global routes, both modes; hold follows in sessions of its own (flow/hold.tcl)
repair_design -case_ports
repair_timing -setup
split_test_enables 16
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/route/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners global_setup

write_db $build/route/$design.global.odb
