# functional mode, in ps and fF

set core_period 904.2245
set fwd_period 3255.208
set scan_period 5000.0

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cfg_clk
# The divider register loads cfg_phase every core cycle and feeds the cfg clock mux; the clock is defined on the
# mux output, because a generated clock on the divider's own output stops the tree builder.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins -of_objects [get_nets cfg_clk_root] -filter "direction == output"]
set_clock_uncertainty -setup 54 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# fwd_clk
create_clock -name fwd_clk -period $fwd_period [get_ports fwd_clk]
set_clock_uncertainty -setup 65 [get_clocks fwd_clk]
set_clock_uncertainty -hold 10 [get_clocks fwd_clk]
# The quad's duty cycle of 50 +/- 5% is charged only to the setup check of the half-cycle transfer inside the
# lane capture, at the rising-edge registers that take the falling-edge half; the pin window is given against
# each edge. An uncertainty set on a pin replaces the clock's for both checks, so these pins are given the
# plain hold uncertainty as well.
set duty_cycle_error [expr {0.05 * $fwd_period}]
set late_clock_pins [get_pins *u_capture.late_*/CLK]
set_clock_uncertainty -setup [expr {65 + $duty_cycle_error}] $late_clock_pins
set_clock_uncertainty -hold 10 $late_clock_pins

# scan_clk
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 65 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
# mode
# Functional mode: scan shift and test clocking are off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival core_clk]
set cfg_ports [at_mean_arrival cfg_clk]
set fwd_ports [at_mean_arrival fwd_clk]

# north: FFT engine
set fft_in [get_ports {fft_fd_valid fft_fd_tag* fft_fd_iq* fft_fd_first}]
set fft_out [get_ports {fft_td_valid fft_td_tag* fft_td_i* fft_td_q* fft_td_sof}]
set_input_delay {*}$core_ports -max 362 $fft_in
set_input_delay {*}$core_ports -min 0 $fft_in
set_output_delay {*}$core_ports -max 362 $fft_out
set_output_delay {*}$core_ports -min 0 $fft_out

# east: C-plane in, U-plane out
set stream_in [get_ports {cp_tdata* cp_tkeep* cp_tlast cp_tvalid up_tready}]
set stream_out [get_ports {cp_tready up_tdata* up_tkeep* up_tlast up_tvalid}]
set_input_delay {*}$core_ports -max 452 $stream_in
set_input_delay {*}$core_ports -min 0 $stream_in
set_output_delay {*}$core_ports -max 452 $stream_out
set_output_delay {*}$core_ports -min 0 $stream_out

# south: AXI4-Lite and the symbol strobe on cfg_clk
set axil_in [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready
                        axil_araddr* axil_arvalid axil_rready sym_strobe}]
set axil_out [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp*
                         axil_rvalid}]
set_input_delay {*}$cfg_ports -max 994 $axil_in
set_input_delay {*}$cfg_ports -min 0 $axil_in
set_output_delay {*}$cfg_ports -max 994 $axil_out
set_output_delay {*}$cfg_ports -min 0 $axil_out

# south: cfg_phase and the domain resets
set_input_delay {*}$core_ports -max 452 [get_ports {cfg_phase core_rst_n}]
set_input_delay {*}$core_ports -min 0 [get_ports {cfg_phase core_rst_n}]
set_input_delay {*}$cfg_ports -max 452 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_ports -min 0 [get_ports cfg_rst_n]
set_input_delay {*}$fwd_ports -max 452 [get_ports fwd_rst_n]
set_input_delay {*}$fwd_ports -min 0 [get_ports fwd_rst_n]

# south: scan ports on the clock of their chain
source [file join [file dirname [info script]] scan_chains.tcl]
set chain 0
foreach {domain count} $scan_chains {
  set chain_in {}
  set chain_out {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chain_in "scan_in\[$chain\]"
    lappend chain_out "scan_out\[$chain\]"
    incr chain
  }
  set clock [string map {_clk _ports} $domain]
  set_input_delay {*}[set $clock] -max 452 [get_ports $chain_in]
  set_input_delay {*}[set $clock] -min 0 [get_ports $chain_in]
  set_output_delay {*}[set $clock] -max 452 [get_ports $chain_out]
  set_output_delay {*}[set $clock] -min 0 [get_ports $chain_out]
}

# west: lanes, double data rate and centre-aligned
# Each lane is valid from 220 ps before to 220 ps after every fwd_clk edge at the pin, so data launched at one
# edge changes no earlier than 220 ps after it and settles 220 ps before the next, half a period on.
set lanes [get_ports {lane*_data* lane*_ctrl}]
set lane_max [expr {$fwd_period / 2 - 220}]
set_input_delay -clock fwd_clk -max $lane_max $lanes
set_input_delay -clock fwd_clk -min 220 $lanes
set_input_delay -clock fwd_clk -clock_fall -max $lane_max -add_delay $lanes
set_input_delay -clock fwd_clk -clock_fall -min 220 -add_delay $lanes

# lane FIFO crossings
# Each Gray pointer moves one bit at a time, so its bus is bounded by a skew-free delay of 220 ps that keeps
# the arrival spread at its synchronizer within 300 ps.
set_max_delay 220 -ignore_clock_latency \
  -from [get_cells *u_fifo.write_gray*] -to [get_pins *u_fifo.u_write_sync.meta*/D]
# Hold across unrelated clocks is left to the synchronizer.
set_false_path -hold -from [get_cells *u_fifo.write_gray*] -to [get_pins *u_fifo.u_write_sync.meta*/D]
# The read pointer's Gray bus back to the write side, bounded alike.
set_max_delay 220 -ignore_clock_latency \
  -from [get_cells *u_fifo.read_gray*] -to [get_pins *u_fifo.u_read_sync.meta*/D]
# Hold across unrelated clocks is left to the synchronizer.
set_false_path -hold -from [get_cells *u_fifo.read_gray*] -to [get_pins *u_fifo.u_read_sync.meta*/D]

# The FIFO storage, the reset handshake and the lane status cross between unrelated clocks. The pointer and
# handshake protocol holds their data for at least two cycles of the receiving clock, so one core period
# bounds them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fwd_clk] -to [get_clocks core_clk]
# Hold across unrelated clocks is left to the protocol.
set_false_path -hold -from [get_clocks fwd_clk] -to [get_clocks core_clk]
# The core side's requests and read pointer towards the write side, bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fwd_clk]
# Hold across unrelated clocks is left to the protocol.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk]
