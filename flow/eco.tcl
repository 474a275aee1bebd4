source [file join [file dirname [info script]] backend.tcl]

# The slow corner is repaired alone first, as in flow/hold.tcl, and both corners then start from its database
# (env ECO_INPUT eco).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
read_db $build/$eco_input/$design.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
file mkdir $build/eco

# timing on the routed wires, both modes
add_shift_mode eco
extract_parasitics -for_timing
report_corners eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair rounds on extracted wires
# Each round repairs setup at the slow corner, hold at both in both modes and the slew and load limits, routes the touched nets
# again and extracts; a round that loses is undone. The hold margin covers the difference between this
# extraction and sign-off's at the fast corner.
set hold_margin 5
repair_routed_timing -rounds 3 -hold_margin $hold_margin -design_args {-case_ports}
detailed_route -check_only -output_drc $build/eco/drc.rpt
check_antennas -report_file $build/eco/antenna.rpt

extract_parasitics -for_timing
report_corners eco_after
report_clock_trees eco_after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/eco/$design.odb
write_def $build/eco/$design.def
write_verilog $build/eco/$design.v
