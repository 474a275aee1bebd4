# scan shift mode, in ps and fF

# scan_clk
# The clock muxes beside the clock pins hand every domain to scan_clk, and the cfg_clk divider is bypassed.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 65 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# mode
# Scan shift: the clock muxes select scan_clk and the reset synchronizers hold their clears off.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input. The timer keeps the D checks, whose library condition is
# scan enable low, so these constraints also time the capture cycle, which runs with scan_en at 0 and every
# domain on the same scan_clk pulse. Hold on the lane FIFO crossings, between core_clk and cfg_clk and from the
# inputs is therefore capture hold, and setup there is capture setup at the scan_clk period. The transitions of
# scan_en into and out of capture are not timed here.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low while the muxes select scan_clk, so that their and-or cells pass
# scan_clk alone.
set_case_analysis 0 [get_ports {core_clk fwd_clk}]

# The cfg_clk divider shifts scan data, and its output reaches the cfg clock mux beside scan_clk. The
# and-or cell masks it while test_mode selects scan_clk, but the timer infers a gating check there.
set_disable_inferred_clock_gating \
  [get_cells -of_objects [get_pins -of_objects [get_nets cfg_clk_root] -filter "direction == output"]]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ports, all on scan_clk, budgets for shift and capture alike
# The functional clock pins only feed the clock muxes, and test_mode and scan_en are held.
source /opt/signoff/sdc.tcl
set scan_ports [at_mean_arrival scan_clk]
set timed_in [delete_from_list [all_inputs] [get_ports {core_clk fwd_clk scan_clk test_mode scan_en}]]
set_input_delay {*}$scan_ports -max 2000 $timed_in
set_input_delay {*}$scan_ports -min 0 $timed_in
set_output_delay {*}$scan_ports -max 2000 [all_outputs]
set_output_delay {*}$scan_ports -min 0 [all_outputs]

# scan ports: one pair for each chain of the split
source [file join [file dirname [info script]] scan_chains.tcl]
set chain_count [tcl::mathop::+ {*}[dict values $scan_chains]]
if {[llength [get_ports scan_in*]] != $chain_count || [llength [get_ports scan_out*]] != $chain_count} {
  error "scan ports do not match the $chain_count chains of the split"
}
