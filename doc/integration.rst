Quandary-FHC slice integration notes
====================================

``fhc_slice`` is delivered as a hard block for the gateway chip, which holds
eight copies. This document is for the owner of the chip's top level. The
behaviour at the ports is in the Quandary-FHC slice interface description,
and the design in the Quandary-FHC slice specification. Figures below come
from the run named beside them; the runs are recorded in ``runs/``.

Views
-----

At the head, ``make signoff`` builds the one layout from a clean checkout,
runs the project's checks and the sign-off on it, and collects its views in
``build/handoff/``. ``make handoff`` builds the same views without the
checks. The views that are small and text are also committed in ``views/``,
and the sign-off's rebuilt check holds them equal to the ones built from the
layout that it judges. The committed ones are release 2.2.1's, from a build
of commit 2799502 and judged by run signoff-28 at commit e6372d3. They are
release 2.2's but for the functional constraints of each corner, which give
the late capture registers' clock pins a hold uncertainty of 10 ps beside
their setup value, so a chip that takes release 2.2's views needs only the
three new constraint files. Release 2.2's views are rebuilt from its own
commit (``git checkout 5ff32e8``, then ``make signoff``), release 2.1's from
its own (``git checkout f9b437a``), release 2.0.1's from its own (``git
checkout efa06cd``) and release 2.0's from its own (``git checkout
9ea1c5a``). Release 1.3.1's views are rebuilt from its own commit (``git
checkout 00b5831``, then ``make signoff``), which puts them in
``build/eco2/handoff/``. The others are built only, since a repository keeps
no GDS, netlist or parasitics.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - layout
     - ``fhc_slice.gds`` (built only)
     - merged with the standard cells; the macros stay black boxes of the kit
   * - abstract
     - ``views/fhc_slice.lef``
     - size, pins and obstructions up to M7; the supply pins are the M9 straps
   * - timing models
     - ``views/fhc_slice.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - one corner each, written in a session with only that corner loaded,
       from constraints without the port drivers, on the hand-off's
       parasitics
   * - model constraints
     - ``views/fhc_slice.model.sdc``
     - the chip-level exceptions and derates that go with the timing models,
       read by the chip after its own constraints
   * - routed netlist
     - ``fhc_slice.v`` (built only)
     - the netlist with scan, for flat timing and simulation of the chip
   * - parasitics
     - ``fhc_slice.ss.spef``, ``.tt.spef``, ``.ff.spef`` (built only)
     - for flat timing of the chip
   * - constraints
     - ``views/fhc_slice.func.ss.sdc`` and the other modes and corners
     - the block's own constraints resolved on the routed layout, one file
       for each mode and corner, with every port budget written out as a
       plain delay against the clock pin of the register nearest the mean
       clock arrival at that corner (``-reference_pin``) and every exception
       with its reason; they source no other file
   * - pin order
     - ``views/fhc_slice.pins.csv``
     - every signal pin by edge, with its layer and position
   * - lane margins
     - ``views/fhc_slice.lane_margin.ss.txt``, ``.ff.txt``
     - capture setup and hold margin of every lane input against the window
   * - Gray-bus spread
     - ``views/fhc_slice.gray_spread.ss.txt``, ``.ff.txt``
     - arrival spread of the Gray pointer buses of the four lane FIFOs

The hand-off constraints, netlist and parasitics read alone in a fresh
timing session give the sign-off's worst setup and hold slack of each mode
at SS and FF within a picosecond (``make handoff_readback``, run
handoff-1). In scan shift, such a session needs the copies of the kit's
sequential Liberty that ``make timing_libs`` writes, in which the clock
gates' arc has no condition on its enables. With the kit's own files the open
timer leaves the registers behind gates whose enables are held untimed: on
release 2.0 it timed 8,072 of the 29,417 shift ends (run shift-1).

Timing models at the chip level
-------------------------------

The AXI4-Lite ports and ``sym_strobe`` are timed inside the block on
``cfg_clk``, which the block divides from ``core_clk`` and which
``cfg_phase`` holds in phase with the chip's own divide-by-two (see
Clocks). The timing models have no ``cfg_clk``, because the open timer
cannot read a generated clock from Liberty, so their arcs at these pins are
related to ``core_clk``. Timed on the models alone, the chip would capture
each input one ``core_clk`` period after its launch and launch each output
from every ``core_clk`` edge, one period short of the transfer that the
block is signed off with.

``views/fhc_slice.model.sdc`` gives these transfers back their ``cfg_clk``
period. It finds every instance of ``fhc_slice`` by its cell and sets
multicycle paths of two ``core_clk`` periods for setup and one for hold,
with ``-end`` on the paths into the AXI4-Lite inputs and ``sym_strobe`` and
``-start`` on the paths through the AXI4-Lite outputs. The exception holds
only while the chip's AXI4-Lite master and the source of ``sym_strobe`` run
on the divide-by-two that drives ``cfg_phase``, so that their edges are
those of the block's ``cfg_clk``. The models capture these inputs on
``core_clk``, so the chip must give the transfers from its divided clock to
``core_clk`` the specification's 54 ps setup uncertainty of ``cfg_clk``.
``cfg_rst_n`` and the scan ports of the ``cfg_clk`` chain are also timed on
``cfg_clk`` inside the block. The file leaves them to the chip, because the
reset is asynchronous and released through a synchronizer, and the scan
ports carry nothing in the functional mode.

The models carry the specification's 5% OCV in their setup and hold arcs
but give their clock-to-output arcs, on every output, at nominal delay. The
file therefore derates the cell delays of each instance by 5% early and late,
which takes the place of the chip's own derate there. The models' arcs hold
only with a propagated ``core_clk`` at the block's pin. With an ideal clock
the open timer takes the models' clock tree path off every arc.

``make model_check`` times the SS and FF models each in a top with one
block and every pin on a port of its own, with ``core_clk`` at the block's
period and, for the master, a virtual clock of twice that period in phase
with it. The budgets, uncertainties, drivers and loads come from the
hand-off constraints, together with the ``cfg_clk`` arrival at the register
that each budget counts from. The check holds the setup slack at SS and the
hold slack at FF of every AXI4-Lite pin and ``sym_strobe`` to the block's
own slack at that port, from the hand-off netlist, parasitics and
constraints timed alone as in the read-back. A model may read at most 3 ps
more slack than the block, and at most 10 ps less, where a cell has two
inputs on one net and the model writer takes a faster one of its
state-dependent arcs than the sign-off's timer (9.2 ps at ``axil_awaddr[11]``
at FF, run model-1). Scan shift has no
``cfg_clk``, so only the functional mode is checked. At an input the
sign-off removes the pessimism on ``cfg_clk``'s path from the ``core_clk``
pin to its root, which the budget's reference register shares with the
capturing one, and the check counts that shared path as the sign-off does.
The models have no such shared path, so a chip whose master launches at the
reference register's arrival sees that pessimism as less slack at the
inputs than the sign-off gives (26 ps at SS and 14 ps at FF, run
model-1). The models are written on the hand-off's parasitics.

Pin order
---------

The pin order lists every signal pin by edge, in order along the edge (north
and south from west to east, east and west from north to south). It is
generated from the layout's DEF by ``scripts/pin_order.py``. The lanes stand
on the west edge in the quad's order, lane 0 northmost, with ``fwd_clk``
between lanes 1 and 2, so the quad's lane-to-lane routing needs no crossing.
``core_clk`` is at the middle of the north edge, where the FFT engine abuts.
AXI4-Lite, ``sym_strobe`` and ``cfg_phase`` are in the south-east corner, and
the resets and scan ports on the south edge below the lane band.

Release 2.2 against release 2.1
-------------------------------

Release 2.2 is laid out afresh from RTL that mends three faults, with
release 2.1's flow, outline, pins and constraints. Its abstract
(``views/fhc_slice.lef``) and pin order (``views/fhc_slice.pins.csv``) are
byte for byte release 2.1's. The timing models, now written on the hand-off's
parasitics, the resolved constraints of each mode and corner, and the lane
margin and Gray-bus tables come from the new layout, and
``views/fhc_slice.model.sdc`` is new (see Timing models at the chip level).
The mends add 839 registers, so the nine ``core_clk`` chains grow from 823 or
824 registers to 917 or 918 and the ``cfg_clk`` chain shrinks from 314 to
313. Test patterns and the scan chain table must come from release 2.2's
netlist. At the ports the block differs from release 2.1 as follows.

* ``cp_tready`` no longer falls for want of an arrival number while a
  section of 14 symbols or one for a later symbol stays live. It falls only
  while the 128 queue slots are in use.
* A run whose ``fft_fd_first`` is taken after the ``cfg_clk`` edge that takes
  ``sym_strobe`` carries the new symbol, from the next ``core_clk`` edge on,
  two cycles earlier than before. The last pair of a section's last PRB must
  be taken at least four ``core_clk`` cycles before the edge that takes the
  next strobe, two cycles earlier than before.
* A SYM_LOAD write is taken by the first strobe after the edge that raises
  its write response, one ``cfg_clk`` cycle later than before, and a strobe
  taken by the second ``cfg_clk`` edge that sees ``cfg_rst_n`` is still a
  symbol start.
* A lane whose read side finds its FIFO empty in lock runs the empty
  handshake before it hunts again, so its alive bit in LANE_STATUS falls for
  that time, and a stopped ``fwd_clk`` leaves no false overflow flag.

The clock insertion delays in the views' sessions of each corner (no OCV)
move as follows. The ``core_clk`` tree was built again for the new
registers, and its mean arrives 12.7 ps earlier at SS, so a chip tree
balanced to release 2.1 must be balanced again.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - release 2.1 (signoff-26)
     - release 2.2 (signoff-27)
   * - ``core_clk``
     - SS
     - 254.9 to 298.2 ps, mean 271.1
     - 244.3 to 278.1 ps, mean 258.4
   * - ``core_clk``
     - TT
     - 189.7 to 225.8 ps, mean 202.3
     - 181.2 to 214.7 ps, mean 193.7
   * - ``core_clk``
     - FF
     - 152.3 to 185.0 ps, mean 164.3
     - 146.4 to 180.6 ps, mean 157.6
   * - ``cfg_clk`` (from the ``core_clk`` pin)
     - SS
     - 296.3 to 300.5 ps, mean 298.6
     - 298.0 to 301.4 ps, mean 300.3
   * - ``cfg_clk``
     - TT
     - 219.8 to 223.8 ps, mean 222.3
     - 222.6 to 226.5 ps, mean 225.1
   * - ``cfg_clk``
     - FF
     - 176.6 to 180.9 ps, mean 179.3
     - 180.1 to 184.3 ps, mean 182.7
   * - ``fwd_clk``
     - SS
     - 172.9 to 186.9 ps, mean 179.8
     - 170.0 to 185.3 ps, mean 176.1
   * - ``fwd_clk``
     - TT
     - 127.1 to 141.2 ps, mean 134.5
     - 123.8 to 139.7 ps, mean 130.9
   * - ``fwd_clk``
     - FF
     - 101.7 to 116.7 ps, mean 109.5
     - 97.9 to 116.6 ps, mean 106.3

Release 2.1 against release 2.0.1
---------------------------------

Release 2.1 has release 2.0.1's RTL, outline, pins and constraints, and a new
layout from a flow that stitches the scan chains again by clock leaf once the
clock trees stand and repairs hold with the kit's hold cells. Its abstract
(``views/fhc_slice.lef``) and pin order (``views/fhc_slice.pins.csv``) are
byte for byte release 2.0.1's. The timing models, the resolved constraints of
each mode and corner, and the lane margin and Gray-bus tables come from the
new layout. Each chain keeps its ports, clock and length, but the order of
its registers changes, so test patterns and the scan chain table below must
come from release 2.1's netlist. The clock insertion delays in the views'
sessions of each corner (no OCV):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - release 2.0.1 (signoff-23)
     - release 2.1 (signoff-26)
   * - ``core_clk``
     - SS
     - 255.9 to 303.0 ps
     - 254.9 to 298.2 ps
   * - ``core_clk``
     - TT
     - 189.5 to 229.6 ps
     - 189.7 to 225.8 ps
   * - ``core_clk``
     - FF
     - 151.5 to 188.2 ps
     - 152.3 to 185.0 ps
   * - ``cfg_clk`` (from the ``core_clk`` pin)
     - SS
     - 296.8 to 300.6 ps
     - 296.3 to 300.5 ps
   * - ``cfg_clk``
     - TT
     - 220.1 to 224.2 ps
     - 219.8 to 223.8 ps
   * - ``cfg_clk``
     - FF
     - 176.9 to 181.2 ps
     - 176.6 to 180.9 ps
   * - ``fwd_clk``
     - SS
     - 173.1 to 186.1 ps
     - 172.9 to 186.9 ps
   * - ``fwd_clk``
     - TT
     - 127.4 to 140.6 ps
     - 127.1 to 141.2 ps
   * - ``fwd_clk``
     - FF
     - 102.1 to 116.3 ps
     - 101.7 to 116.7 ps

The mean latency of each clock moves by 0.5 ps at most, so a chip tree
balanced to release 2.0.1 stays balanced to release 2.1. The latest
``core_clk`` sink comes up to 4.8 ps earlier, since the core reset
synchronizer's first stage now stands beside its leaf buffer.

Release 2.0.1 against release 2.0
---------------------------------

Release 2.0.1 has release 2.0's RTL, outline and pins, and a new layout from
a flow whose repair times scan shift as the sign-off does. Its abstract
(``views/fhc_slice.lef``) and pin order (``views/fhc_slice.pins.csv``) are
byte for byte release 2.0's. The timing models, the resolved constraints of
each mode and corner, and the lane margin and Gray-bus tables come from the
new layout, so their arcs and figures change. The constraints that they are
resolved from are release 2.0's; the shift file gains only comments. The
clock insertion delays in the views' sessions of each corner (no OCV):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - release 2.0 (signoff-22)
     - release 2.0.1 (signoff-23)
   * - ``core_clk``
     - SS
     - 253.7 to 302.3 ps
     - 255.9 to 303.0 ps
   * - ``core_clk``
     - TT
     - 188.9 to 229.0 ps
     - 189.5 to 229.6 ps
   * - ``core_clk``
     - FF
     - 151.8 to 187.6 ps
     - 151.5 to 188.2 ps
   * - ``cfg_clk`` (from the ``core_clk`` pin)
     - SS
     - 296.2 to 300.6 ps
     - 296.8 to 300.6 ps
   * - ``cfg_clk``
     - TT
     - 219.7 to 224.0 ps
     - 220.1 to 224.2 ps
   * - ``cfg_clk``
     - FF
     - 176.5 to 180.9 ps
     - 176.9 to 181.2 ps
   * - ``fwd_clk``
     - SS
     - 173.0 to 186.2 ps
     - 173.1 to 186.1 ps
   * - ``fwd_clk``
     - TT
     - 127.4 to 140.8 ps
     - 127.4 to 140.6 ps
   * - ``fwd_clk``
     - FF
     - 102.1 to 116.2 ps
     - 102.1 to 116.3 ps

A chip tree balanced to release 2.0's latency stays within 2.2 ps of release
2.0.1's at every corner. The integration notes' scan section now gives the
budgets at capture and the window for ``scan_en``, which release 2.0 left
unstated; both hold for release 2.0's layout as well (run shift-1).

Release 2.0 against release 1.3.1
---------------------------------

Release 2.0 keeps release 1.3.1's behaviour at every port and is laid out
afresh, so its abstract differs from release 1.3.1's in the following:

* The outline is derived again from the frozen netlist of release 2.0 by the
  specification's rule (specification, Floorplan): the standard-cell area and
  the 27,103 um2 of macros at 56% utilization, in a 1.25:1 rectangle rounded
  up to whole sites and rows, with the 2.16 um pin margin.
* Every pin keeps its edge and its place in the order along that edge that
  release 1.3.1's pin order gives. The floorplan check holds the layout to
  the committed ``views/fhc_slice.pins.csv``.
* The pin positions follow the outline through the same placement queries,
  so they move with it.

.. list-table:: Outline (run freeze-1)
   :header-rows: 1

   * - figure
     - release 1.3.1
     - release 2.0
   * - die
     - 276.264 x 221.94 um
     - 277.56 x 223.02 um
   * - core
     - 271.944 x 217.62 um
     - 273.24 x 218.70 um
   * - die area
     - 61,314.0 um2
     - 61,901.4 um2

The die grows by 1.0%. Every one of the 472 signal pins keeps its edge,
layer and order, and its position moves with the outline: by up to 1.30 um
along the north and south edges and 1.10 um along the east and west edges,
and the north pins 1.08 um up and the east pins 1.30 um out with their
edges. A top
level that places release 1.3.1's abstract must take the new LEF and pin
order.

The timing models of release 2.0 come from its own layout, so every arc
changes. The clock insertion delays, from the pin to the registers, in the
views' sessions of each corner (no OCV, run signoff-22):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - release 1.3.1 (signoff-16)
     - release 2.0
   * - ``core_clk``
     - SS
     - 256.8 to 315.2 ps
     - 253.7 to 302.3 ps
   * - ``core_clk``
     - TT
     - 187.5 to 230.7 ps
     - 188.9 to 229.0 ps
   * - ``core_clk``
     - FF
     - 148.1 to 184.2 ps
     - 151.8 to 187.6 ps
   * - ``cfg_clk`` (from the ``core_clk`` pin)
     - SS
     - 300.5 to 304.1 ps
     - 296.2 to 300.6 ps
   * - ``cfg_clk``
     - TT
     - 223.5 to 227.3 ps
     - 219.7 to 224.0 ps
   * - ``cfg_clk``
     - FF
     - 180.1 to 184.5 ps
     - 176.5 to 180.9 ps
   * - ``fwd_clk``
     - SS
     - 172.5 to 192.4 ps
     - 173.0 to 186.2 ps
   * - ``fwd_clk``
     - TT
     - 127.9 to 142.3 ps
     - 127.4 to 140.8 ps
   * - ``fwd_clk``
     - FF
     - 103.2 to 114.6 ps
     - 102.1 to 116.2 ps

A chip tree balanced to release 1.3.1's ``core_clk`` latency is about 4 ps
early for release 2.0 at SS and within 4 ps at TT and FF. The macro clock
pins now hang on the register tree, within the registers' span, where
release 1.3.1 clocked grid bank 5's pin on a branch of its own.

Clocks
------

``core_clk`` comes from the chip PLL. ``fwd_clk`` comes with the lane data
from the quad. ``scan_clk`` drives every register in scan shift. The block's
clock insertion delays are in the timing models (table above), and a
chip-level tree that balances the blocks must use them, not ideal figures.

With the specification's 5% OCV, the project's clock report gives at SS
265.9 to 307.6 ps on ``core_clk`` over every register and macro clock pin,
326.7 to 330.6 ps on ``cfg_clk`` and 191.7 to 207.4 ps on ``fwd_clk``,
against the specification's 350, 420 and 350 ps (run signoff-27). Release
2.1 had 278.0 to 328.6 ps, 329.2 to 333.8 ps and 193.2 to 207.9 ps (run
signoff-26), release 2.0.1 279.0 to 334.6 ps, 330.4 to 334.9 ps and 192.4 to 206.7 ps (run
signoff-23), release 2.0 276.9 to 333.7 ps, 329.3 to 334.4 ps and 192.4 to
206.9 ps (run signoff-22), and release 1.3.1 277.6 to 346.8 ps, 329.2 to
333.3 ps and 193.7 to 214.7 ps.

``cfg_phase`` must come from the chip clock controller that divides
``core_clk`` for the AXI4-Lite master. It is high in the ``core_clk`` cycle
before each rising edge of that divided clock and toggles in every cycle, so
that the block's own ``cfg_clk`` rises on the same edge. It is registered at
its pin like any ``core_clk`` input, within the 452 ps budget. ``cfg_clk``
follows it from the second cycle of toggling on, and stays high while
``cfg_phase`` stays low.

``fwd_clk`` may stop at any time, during reset too. A stopped ``fwd_clk``
leaves the lanes down; their FIFO write side is cleared by ``fwd_rst_n``
whether or not the clock runs, and the core side waits for the lane-alive
flag before it uses a lane again.

Resets
------

Each reset input is active low and asynchronous, and is released through a
synchronizer on its own clock. Each must be held for at least its minimum
length, with its clock running where the table says so:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
   * - ``fwd_rst_n``
     - 4 ``fwd_clk`` cycles while ``fwd_clk`` runs; any length while it is
       stopped

No port accepts a transfer while the logic behind it is in reset. What a
reset of one domain alone does is in the specification's Resets section.

Source-synchronous capture
--------------------------

The lane inputs are captured on both edges of ``fwd_clk`` in registers
within a few microns of their pins. Nothing cancels the insertion delay of
``fwd_clk``, so the timing models give each lane input setup and hold arcs
against both edges of the ``fwd_clk`` pin: the top level times the quad's
launch against the rising and the falling edge at the block's ``fwd_clk``
pin, with the window of 220 ps either side of every edge, including the
quad's lane-to-lane skew, as the data's valid time. The per-lane table of
setup and hold margin against that window at SS and FF is made by
``make lane_margin`` on the routed layout and committed in ``views/``. In run
signoff-27 (release 2.2) the worst margins were 97.9 ps of setup and
101.3 ps of hold at SS and 154.3 ps of setup and 135.4 ps of hold at FF;
release 2.1 had 103.3, 104.7, 156.9 and 132.5 ps (run signoff-26), release
2.0.1 109.8, 116.7, 153.3 and 138.6 ps (run signoff-23), release
2.0 99.4, 115.8, 153.2 and 138.5 ps (run signoff-22), and release 1.3.1
65.2, 103.0, 130.6 and 135.6 ps. The arrival spread of the lane FIFOs' Gray
buses, made by ``make gray_spread`` and committed beside them, was at most
63.6 ps at SS and 30.9 ps at FF, against 300 ps (release 2.1: 56.6 and
26.8 ps; release 2.0.1: 63.1 and 32.3 ps).

Scan
----

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. In shift,
``test_mode`` and ``scan_en`` are 1 and every register runs on ``scan_clk``.
The split of the chains by clock is kept in ``constraints/scan_chains.tcl``,
which the stitcher, the constraints of both modes, the shift simulation and
the floorplan check read. The table below is generated from the shift
simulation of the routed netlist. Falling-edge registers stand at the head
of their chains. Since release 2.1 the registers of each chain follow its
clock leaves, so that 11,554 of the 12,765 hops stay on one leaf; every chain
keeps its ports, clock and length, but test patterns must come from the
release's own netlist. ASAP7's scan flip-flop has only an inverting output, so a
bit reaches ``scan_out`` inverted where the last column says so;
``build/measure/scan/chains.txt`` lists each register with its position and
polarity.

.. include:: scan_chains.rst

The capture cycle runs with ``test_mode`` at 1 and ``scan_en`` at 0. The one
``test_mode`` hands all three domains to ``scan_clk``, and no domain has a
clock enable of its own, so every domain captures on the same ``scan_clk``
pulse: the lane FIFO crossings, the paths between ``core_clk`` and
``cfg_clk`` and the paths from the inputs are captured along with the rest.
The shift constraints time every D path as well as every scan path, so they
time the capture cycle too, and the block meets setup and hold at capture at
SS and FF under them (run signoff-27). The chip's test controller must keep
the ports within these budgets at capture as in shift, counted from the mean
clock arrival of the block's registers on ``scan_clk``:

.. list-table::
   :header-rows: 1

   * - ports
     - at the pin, against the rising ``scan_clk`` edge
   * - every input but the clocks, ``test_mode`` and ``scan_en``
     - may change from the edge on and must be stable 2000 ps after it
   * - every output
     - changes from the edge on and is stable 3000 ps after it, 2000 ps
       before the next edge
   * - ``scan_en``
     - may change from the edge on and must be stable 1500 ps after it
   * - ``test_mode``
     - held at 1 from the first shift cycle to the end of the last unload

Both modes hold ``scan_en`` and ``test_mode`` by case analysis, so neither
times their changes into and out of capture. The clock gates' test enables
take ``test_mode | scan_en``, and ``test_mode`` stays 1 through capture, so
they do not switch. ``make scan_enable`` times the ``scan_en`` tree alone on
the final layout, in the 1500 ps window above. From the pin to the 13,621
scan enable pins it takes 347.3 to 909.6 ps at SS and 189.0 to 489.4 ps at
FF, against the 5000 ps ``scan_clk`` period, and every scan enable pin meets
setup at the next edge (+198.1 ps at SS) and hold at the same edge
(+105.7 ps at FF) (run signoff-27). The window is 500 ps shorter than the
other inputs' budget because the falling-edge lane registers at the chain
heads take ``scan_en`` half a period after the rising edge.

Power
-----

The supply pins are the M9 straps of VDD and VSS. The static drop analysis
feeds them at the chip's bump sites, a 40 um grid of 16 um pads with VDD and
VSS alternating, given as feed points in ``signoff/power_sources.toml``
(189 on each rail, release 2.0). Each macro draws its Liberty power with the
specification's figure added (3.5, 1.5 and 1.2 mW per 256x256, 256x64 and
128x64 macro), and the logic draws the power of the workload run of the
bench at 1105.92 MHz. In run signoff-27 release 2.2 took 55.2 mW, of
which 42.3 mW in the macros, and its static drop was 0.55% on VDD
(3.82 mV) and 0.57% on VSS (3.96 mV), each at a clock leaf above grid bank 8
(release 2.1, run signoff-26: 54.9 mW, 0.60% and 0.56%; release 2.0.1, run
signoff-23: 55.1 mW, 0.61% and 0.56%;
release 2.0, run signoff-22: 0.61% and 0.55%). The M6 straps
stand at 10.8 um in release 2.0 (5.4 um in release 1.3.1), which leaves room
for the grid's horizontal wires and raises the drop from release 1.3.1's
0.44% on VDD and 0.50% on VSS (run signoff-16, 55.0 mW).

The specification's limit of 2.5% per rail covers the drop from the chip's
supply to the cells, and the drops of the levels add. The block uses 0.60%
on VDD and 0.56% on VSS of it, so the chip's grid from its supply to the
bumps over the block may drop at most 1.90% on VDD and 1.94% on VSS. The macro power of the analysis is an
estimate, because the macros have only a typical Liberty view.
