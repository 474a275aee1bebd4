include = ["signoff/fhc_slice.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
stage = "final"
synth = "synth"
handoff = "handoff"

[files]
synth = "build/$synth/fhc_slice.v"
def = "build/$stage/fhc_slice.def"
gds = "build/$stage/fhc_slice.gds"

# views for the top level, committed with the layout that made them
[[rebuilt]]
committed = "views/fhc_slice.*.lib"
built = "build/$handoff/fhc_slice.*.lib"

[[rebuilt]]
committed = "views/fhc_slice.lef"
built = "build/$handoff/fhc_slice.lef"

[[rebuilt]]
committed = "views/fhc_slice.pins.csv"
built = "build/$handoff/fhc_slice.pins.csv"

# scan chain table of the integration notes, from the shift simulation of the routed netlist
[[rebuilt]]
committed = "doc/scan_chains.rst"
built = "build/$handoff/scan_chains.rst"

[[rebuilt]]
committed = "views/fhc_slice.*.txt"
built = "build/$handoff/fhc_slice.*.txt"

[[rebuilt]]
committed = "views/fhc_slice.*.sdc"
built = "build/$handoff/fhc_slice.*.sdc"

[[mode]]
name = "func"
sdc = ["constraints/fhc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhc_slice.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]"]
reason = "no register has a writable field in bits 30 to 24"

[[allow]]
what = "unread_input"
names = ["cp_tdata[56]", "cp_tdata[57]", "cp_tdata[58]", "cp_tdata[59]", "cp_tdata[60]", "cp_tdata[61]", "cp_tdata[62]", "cp_tdata[63]"]
reason = "byte 7 of every C-plane beat is unused: the low byte of ecpriSeqid, the reserved header byte and the low byte of beamId"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_fifo.write_gray", "g_lane[*].u_lane.u_fifo.read_gray"]
reason = "lane FIFO pointers in Gray code; the read side sends a pointer that steps one entry at a time, so each changes one bit at a time"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_fifo.flush_request", "g_lane[*].u_lane.u_fifo.acknowledge", "g_lane[*].u_lane.u_fifo.alive_flag", "g_lane[*].u_lane.u_fifo.overflow_flag"]
reason = "levels of the empty handshake, the lane-alive flag and the overflow flag, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_fifo.row[*].word"]
reason = "FIFO words, read only below the write pointer that came through its synchronizer"

# the arrival-order run must catch the tracker's pick of release 1.1, which released a younger section first when
# two completed within one round of the pick
[[fault]]
patch = "tests/faults/tracker_release_1_1_pick.patch"
fails = "bench"

# the tracker's assertion must stop every run once the sweep index passes the last entry at the end of a merge,
# which the equivalence job's setting for unknowns relies on
[[fault]]
patch = "tests/faults/tracker_sweep_past_last.patch"
fails = "bench"

[[timing.offset]]
name = ["u_clock_reset.cfg_divider*"]
reason = "the cfg_clk divider is the source of the cfg_clk tree, so it stands on a short branch of its own off the core_clk root, ahead of the core_clk registers; it takes no port directly, since cfg_phase is registered first"

# core of the outline frozen with the RTL of release 2.0 (273.24 x 218.70 um); the limits hold the die
[[goal]]
figure = "core_area_um2"
min = 59757
max = 59758

# the workload run's power, release 1.3.1's bound (55.0 mW measured there)
[[goal]]
figure = "power_mw"
max = 58
