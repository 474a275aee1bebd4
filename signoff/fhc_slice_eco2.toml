include = ["signoff/fhc_slice.limits.toml", "signoff/power_sources.toml"]
design = "eco/eco2/design.json"

# release 1.3: the power recovery ECO's layout, the twice-patched synthesis and the views built from the layout
[vars]
stage = "eco2/final"
synth = "eco2/synth"
handoff = "eco2/handoff"

[files]
synth = "build/$synth/fhc_slice.v"
def = "build/$stage/fhc_slice.def"
gds = "build/$stage/fhc_slice.gds"

# views for the top level, committed with the ECO layout that made them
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

[[timing.offset]]
name = ["u_clock_reset.cfg_divider*"]
reason = "the cfg_clk divider is the source of the cfg_clk tree, so it stands on a short branch of its own off the core_clk root, ahead of the core_clk registers; it takes no port directly, since cfg_phase is registered first"

# core of the outline frozen with the RTL (271.944 x 217.62 um); the limits hold the die
[[goal]]
figure = "core_area_um2"
min = 59180
max = 59181

# the ECO keeps the block's outline and pins as release 1.2 routed them
[frozen]
start = "build/eco1/final/fhc_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]

# bounds of the ECO, from the patch that the eco1 and eco2 syntheses give: 15 clock gates and 5 gates of two grid
# bank enables, 20 new nets, and 15 leaf buffers of the macro clock pins that the gates replace
# the patch's 20 cells, and up to 40 buffers from the setup, hold and slew repair of the new nets
[[goal]]
figure = "cells_added"
max = 60

# the 15 leaf buffers; every other cell of release 1.2 is held, so repair removes none of them
[[goal]]
figure = "cells_removed"
max = 15

# every cell of release 1.2 is locked while the gates are legalized and repaired
[[goal]]
figure = "cells_moved"
max = 0

# about 75 nets whose pins the patch changes (20 new nets, 15 leaf nets, 11 parent clock nets, the enables and
# test enables the gates join, the inputs of the new enable gates), the nets that repair splits, and neighbours
# that the router moves to fit them, which were 1.8 times the touched nets in eco1
[[goal]]
figure = "nets_rerouted"
max = 400

# release 1.2's 96.4 mW in the workload run less the 41.1 mW that the enables' duty in that run saves on the 15
# macro clock pins (the specification's derivation, 55.3 mW), with room for the gates' own clock power, the new
# enable gates, repair buffers, and activity that the netlist run spreads differently from the derivation's
[[goal]]
figure = "power_mw"
max = 58
