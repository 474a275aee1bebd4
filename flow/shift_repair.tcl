source [file join [file dirname [info script]] backend.tcl]

# Hold repair in scan shift (env STAGE: cts before routing, eco after it), one corner a session (env CORNERS) as
# sign-off times it, since the port budgets count from each corner's own register nearest the mean. The
# functional repair does not see the scan paths from each register to its successor's scan input, nor the
# shift-mode paths between the clock domains, which scan_clk clocks as one clock.
set stage $::env(STAGE)
read_db $build/$stage/$design.odb
set ::clock_tree_built 1
read_sdc constraints/$design.shift.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The functional bound on the lane FIFO Gray buses holds here too, so that hold repair in shift leaves the
# buses their time in the functional mode.
set_max_delay 220 -ignore_clock_latency \
  -from [get_cells *u_fifo.write_gray*] -to [get_pins *u_fifo.u_write_sync.meta*/D]
set_max_delay 220 -ignore_clock_latency \
  -from [get_cells *u_fifo.read_gray*] -to [get_pins *u_fifo.u_read_sync.meta*/D]

# Sign-off picks its own register nearest the mean arrival as the reference of the port budgets, up to 30 ps
# earlier than this session's, so input paths are repaired as if they started 30 ps sooner.
set timed_in [delete_from_list [all_inputs] [get_ports {core_clk fwd_clk scan_clk test_mode scan_en}]]
set cfg_in [get_ports -filter "direction == input" {axil_* sym_strobe}]
set_input_delay {*}[at_mean_arrival scan_clk] -min -30 -add_delay [delete_from_list $timed_in $cfg_in]

# The AXI4-Lite and strobe inputs meet registers on the cfg_clk branch, the latest in shift, and after routing
# sign-off read their hold 14 ps below this repair (-3.9 ps against +10.1 ps at FF). Their functional budget
# leaves over 800 ps, so after routing they are repaired as if they started 15 ps sooner still. A wider margin
# for every path put hold buffers on the 452 ps ports and the Gray buses and broke their functional setup.
set cfg_advance [expr {$stage eq "eco" ? -45 : -30}]
set_input_delay {*}[at_mean_arrival scan_clk] -min $cfg_advance -add_delay $cfg_in

set hold_margin 10
if {$stage eq "cts"} {
  estimate_parasitics -placement
  report_corners shift_before
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing
  report_corners shift_before
  repair_routed_timing -rounds 2 -hold_margin $hold_margin -design_args {-case_ports}
  extract_parasitics -for_timing
}
report_corners shift_after
report_clock_trees shift_after

write_db $build/$stage/$design.odb
write_def $build/$stage/$design.def
write_verilog $build/$stage/$design.v
