kind = "block"
kit = "asap7"

# planned 50,000 placed cells; ceiling twice that, synthesis settings move the count by half
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# macro power for the static drop analysis, per instance
[power.macro_mw]
fakeram7_256x256 = 3.5
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.2

# clocks in func
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.904225
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.80845
uncertainty_ns = [0.010, 0.054]

[[timing.clock]]
name = "fwd_clk"
modes = ["func"]
period_ns = 3.255209
uncertainty_ns = [0.010, 0.065]

# test clock, and every clock that the shift mode defines
[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.065]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.065]

# quad lanes: DDR, centre-aligned, valid 220 ps either side of every fwd_clk edge at the pin
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.220, 1.407604]
against = "pin"
both_edges = true

# FFT engine, north edge
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 0.362]
output_ns = [0.0, 0.362]

# C-plane in and U-plane out, east edge
[[timing.port]]
name = ["cp_*", "up_*"]
modes = ["func"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]

# AXI4-Lite and symbol strobe, south edge, on cfg_clk
[[timing.port]]
name = ["axil_*", "sym_*"]
modes = ["func"]
input_ns = [0.0, 0.994]
output_ns = [0.0, 0.994]

# any other port timed in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]

# every port timed in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput of the sustained workload run
[[goal]]
figure = "bench_td_samples_per_kcycle"
min = 888

[[goal]]
figure = "bench_prb_per_kcycle"
min = 166

# outline at 56% starting utilization, frozen with the release 2.0 RTL: 277.56 x 223.02 um die
[[goal]]
figure = "die_area_um2"
min = 61901
max = 61902
