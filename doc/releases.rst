Quandary-FHC slice release notes
================================

Releases 1.0 to 1.3.1 of ``fhc_slice`` are built on the RTL frozen at commit
3c38b6b with 29 pending entries and on the outline that it gives at 56%
utilization. Releases 1.0 and 1.1 are layouts of that RTL. Release 1.2 is the
functional ECO eco1 on the routed layout of release 1.1, release 1.3 is the
power recovery ECO eco2 on the routed layout of release 1.2, and release 1.3.1
revises eco2 on the same layout. Each is rebuilt from its own commit, where
``make signoff`` on a clean checkout builds release 1.1's layout and every
ECO on it. Release 2.0 holds both ECOs in its RTL and is laid out afresh. SS is
0.63 V and 100 C with 5% OCV. Every figure names its commit and run, and the
runs are recorded in ``runs/``. Release 2.0.1 lays release 2.0's RTL out
again with a flow that times scan shift, and the capture cycle that the shift
constraints also time, as the sign-off does. Release 2.1 lays the same RTL
out again with a third of release 2.0.1's hold cells. Release 2.2 mends three
faults of that RTL and is laid out afresh in the same outline. Release
2.2.1 is release 2.2's layout with its functional constraints mended.

Release 2.2.1
-------------

Release 2.2.1 has release 2.2's RTL, flow, layout and test protocol. Its
functional constraints give the 72 rising-edge registers that take the
falling-edge half of each lane (``late_data``, ``late_ctrl`` and
``late_marker``) a hold uncertainty of 10 ps on their clock pins beside the
setup uncertainty there, which adds the quad's duty-cycle error to the 65 ps.
The setup value alone replaced the clock's uncertainty at these pins for
both checks, so release 2.2 timed their hold with none, against the
specification's 10 ps. Release 2.2 therefore missed the check
``fhc_slice:sdc:uncertainty/func``, which asks for both ``-setup`` and
``-hold`` wherever an uncertainty is set and which the sign-off command does
not make. Their hold now reads 10 ps less, 313.3 ps or more at FF, and no other
figure moves (run uncertainty-1).

The flow, given the mended constraints, builds a layout whose every view but
the functional constraints of each corner is byte for byte release 2.2's, so
the abstract, the timing models, the pin order, the lane margins and the
Gray-bus spread are unchanged, and the chip needs only the new constraint
files. From a clean checkout of commit e6372d3, ``make signoff`` gave SIGNOFF
PASS with 30 checks passed and every own check passing in 41 minutes 37 s
(run signoff-28), and the 16 recorded figures equal release 2.2's. The
release bars gave SIGNOFF PASS with 31 checks passed at commit a0d6427, which
adds the run records and documents (run release-10). The pending list is
empty. Release 2.2's open items stay open, as listed below.

Release 2.2
-----------

Release 2.2 has release 2.1's flow, outline, pins, constraints and test
protocol, and RTL that mends three faults of release 2.1, each shown first by
a bench case that fails on release 2.1's RTL (run faults-1). From a clean
checkout of commit 5ff32e8, ``make signoff`` gave SIGNOFF PASS with
30 checks passed and every own check passing in 64 minutes 23 s (run
signoff-27), and the pending list is empty. The release bars gave SIGNOFF
PASS with 31 checks passed at commit 33f0a24, which adds that run's
table (run release-9).

Mends. A section that stayed live while about 2,048 later sections arrived
held ``cp_tready`` low until it left, because 12-bit arrival numbers needed
a window that opened a new block of numbers only when the block before the
current one had no live section. At the stated 2,184 sections a symbol a
numSymbol 14 section does so within its first symbol. Arrival numbers are
now 30 bits, in the record bits that held the start symbol index, which the
queue forms from the record's frameId, subframeId, slotId and symbolId at
each read. No valid section lives for a whole ring of symbols, and fewer than
2^28 sections arrive in that time, so the window, now on blocks of 2^28,
never holds valid traffic. A run whose first pair came one or two
``core_clk`` cycles after the edge that took ``sym_strobe`` carried the old
symbol, because the counter stepped one ``cfg_clk`` cycle after a register at
the pin. The counter, its index and the tracker's toggle now step on the edge
that takes the pin. A lock read that found the lane FIFO empty moved the read
pointer past the writes, and a ``fwd_clk`` that stopped there and ran again
raised a false overflow flag. Such a read now starts the empty handshake. The
design review of the mends (R22-01 to R22-07) added two changes: a dropped
message that opened a block of numbers clears the marks, and a lane out of
lock whose read pointer is past its writes restarts its FIFO. It also had
the interface state when a SYM_LOAD write is taken, which strobes after
``cfg_rst_n`` are symbol starts, and by when a section's last pair must come.

Views. The timing models relate the AXI4-Lite pins and ``sym_strobe`` to
``core_clk``, the block's only clock port, so a chip timed on release 2.1's
models captured these inputs one ``core_clk`` period after launch.
``views/fhc_slice.model.sdc`` gives them their ``cfg_clk`` period with
multicycle paths and derates the models' nominal clock-to-output arcs, and
``make model_check`` holds the models in a top of one block to the block's
own slack at each of these pins. Release 2.1's models were written on the
router's parasitics and missed the check at 124 of 214 figures, by up to
14.8 ps. Release 2.2's are written on the hand-off's and agree within 1.7 ps,
but for 9.2 ps less slack at ``axil_awaddr[11]`` at FF, where the model
writer takes a faster state-dependent arc of an AO32x1 with two inputs on one
net (run model-1).

Outline. The mends add 3,568 cells and 507 um2 at synthesis, 839 of them
registers. The outline and the pins stay release 2.0's, so the abstract and
the pin order are byte for byte release 2.1's, and the netlist starts at
56.8% of the core against 56% at the freeze. The floorplan check holds the
outline to the rule of the netlist that froze it and reports the present
netlist's start. The routed layout holds 51,604 cells, 3.2% over the plan's
50,000 at 29 pending entries, and the nine ``core_clk`` chains hold 917 or
918 registers.

.. list-table:: Release 2.2 against release 2.1
   :header-rows: 1

   * - figure
     - release 2.1 (signoff-26)
     - release 2.2 (signoff-27)
   * - standard-cell area; routed cells; utilization
     - 8,533.0 um2; 48,086; 60.0%
     - 9,122.8 um2; 51,604; 61.0%
   * - setup, func, SS / FF
     - +6.1 / +111.9 ps
     - +9.0 / +114.7 ps
   * - hold, func, SS / FF
     - +41.6 / +11.7 ps
     - +41.4 / +8.8 ps
   * - setup, shift, SS / FF
     - +189.9 / +295.9 ps
     - +173.2 / +250.3 ps
   * - hold, shift, SS / FF
     - +35.7 / +5.5 ps
     - +22.4 / +8.0 ps
   * - ``core_clk`` insertion, skew over every sink, SS
     - 328.6, 50.5 ps
     - 307.6, 41.7 ps
   * - ``core_clk`` skew over every sink, FF
     - 39.7 ps
     - 39.7 ps
   * - port registers from their mean, worst (``core_clk``, SS)
     - 19.7 ps
     - 10.9 ps
   * - ``cfg_clk`` and ``fwd_clk`` insertion, SS; ``cfg_clk`` against ``core_clk``
     - 333.8, 207.9 ps; 55.8 ps
     - 330.6, 207.4 ps; 60.5 ps
   * - lane capture skew, SS
     - 4.3 to 8.2 ps
     - 5.1 to 10.5 ps
   * - lane window setup / hold, SS
     - 103.3 / 104.7 ps
     - 97.9 / 101.3 ps
   * - lane window setup / hold, FF
     - 156.9 / 132.5 ps
     - 154.3 / 135.4 ps
   * - Gray-bus spread, SS / FF
     - 56.6 / 26.8 ps
     - 63.6 / 30.9 ps
   * - ``scan_en`` tree, SS; setup, hold at SS; hold at FF
     - 349.0 to 869.1 ps; +247.3, +205.3 ps; +106.0 ps
     - 347.3 to 909.6 ps; +198.1, +191.8 ps; +105.7 ps
   * - scan chains, registers per chain
     - 842 or 843 / 314 / 823 or 824
     - 842 or 843 / 313 / 917 or 918
   * - scan hops on one clock leaf
     - 11,554 of 12,765
     - 12,675 of 13,605
   * - hold cells, area
     - 1,883, 134.27 um2
     - 1,528, 110.09 um2
   * - slew at SS, capacitance at FF
     - 263.5 ps, 9.3 fF
     - 272.3 ps, 11.9 fF
   * - register files' read enables at SS
     - +94.6, +96.0 ps
     - +74.8, +78.5 ps
   * - power, workload
     - 54.9 mW
     - 55.2 mW
   * - static drop, VDD / VSS
     - 0.60% / 0.56%
     - 0.55% / 0.57%

Every target and limit is met again, the throughput figures (888 samples and
166 PRBs per 1,000 cycles, 2,184 sections a symbol) and the 4-cycle latency
included. Kept or beaten: functional setup, shift hold at FF, the
``core_clk`` insertion, skew and port register spread, the lane window's
hold at FF, the hold cells and the drop on VDD. Worse, with their causes:

* The standard-cell area, the cell count and the utilization grow with the
  mends' 839 registers and their compares, so the standard-cell area is no
  longer under release 2.0.1's 8,874.8 um2, which release 2.1 aimed for, and
  the power rises by 0.3 mW. The hold cells, which that aim was about, fall
  again, to 110.1 um2.
* Functional hold at FF is +8.8 ps (11.7), at the data input of egress macro
  0 from the packetizer, which the routed repair leaves at its margin on the
  macro's typical view. Shift hold at SS is +22.4 ps (35.7), on lane 0's read
  pointer Gray bus in the capture cycle, and shift setup is +173.2 ps at SS
  (189.9) from ``scan_in[5]`` to the first register of its chain.
* The lane window at SS keeps 97.9 ps of setup and 101.3 ps of hold (103.3
  and 104.7 ps), the capture skew reaches 10.5 ps (8.2) in lane 2, and the
  Gray-bus spread 63.6 ps at SS (56.6) on lane 2's write bus. The lane band's
  cells and wires are placed and routed anew beside the larger netlist, and the
  window is centred by whole hold cells as before.
* ``cfg_clk`` registers stand 60.5 ps from the ``core_clk`` registers at SS
  (55.8), within 80 ps, because the earliest ``core_clk`` registers now
  arrive 7.8 ps earlier.
* The ``scan_en`` tree reaches 909.6 ps (869.1) over 839 more scan enable
  pins, with +198.1 ps of setup and +191.8 ps of hold at SS (+247.3, +205.3).
* The worst slew at SS is 272.3 ps (263.5) and the worst capacitance at FF
  11.9 fF (9.3), both at one hold cell's output, within the Liberty's limits.
* The register files' read enables keep +74.8 and +78.5 ps at SS (+94.6,
  +96.0), against release 1.3.1's +10.9 and +13.1 ps, with the queue's
  control placed anew beside its wider list.

Not run: no test patterns are generated; the arrival hold and the marks
behind it are reached by no bench run, because a block boundary needs 2^28
arrivals, and the sign-off's mutant check keeps one survivor there (mutant
26, ``block_opening`` inverted where the marks are set); the R2-02 catch case
stays a listed miss (``make cts_catches``).

Release 2.1
-----------

Release 2.1 recovers area from the hold cells of release 2.0.1, with its
RTL, bench, outline, pins, constraints and test protocol. From a clean
checkout of commit f9b437a, ``make signoff`` gave SIGNOFF PASS with 30
checks passed and every own check passing in 27 minutes 52 s (run
signoff-26), and the pending list is empty. The release bars gave SIGNOFF PASS with 31
checks passed at commit bb804ee, which adds that run's table (run
release-8).

Count. ``make hold_cells`` follows every hold cell of the final layout to
the ends that it serves and counts it under the class of its least-slack
end, in the mode and corner of that slack. On release 2.0.1's layout it
counted 5,900 hold buffers: 2,751 on scan inputs, 2,745 of them on hops
between two clock leaves; 1,435 on paths from input ports, which the capture
cycle and the lanes' window need; 750 on macro pins, 525 on other D pins and
416 between domains (run hold-1). ``make hold_gap`` read each stage's hold
against the sign-off's, end by end: the placement estimate, a global route
and the router's extraction read up to 5.1, 4.4 and 3.0 ps better at the
99th percentile.

Flow. Once the clock trees stand, each domain's scan registers are stitched
again leaf by leaf, keeping their chains' lengths, ports and rules, so that
11,554 of the 12,765 hops stay on one clock leaf, against 4,279. The kit's
hold cells ``HB1xp67`` to ``HB4xp67`` serve hold repair alone; every other
buffer is held while it runs, since the repair would otherwise take them
down to hold cells. The repair stops at its margin, without the router's
padding. The margins are the hold that the sign-off should read plus each
stage's measured gap: 41 ps in the slow corner's session, 15 ps with both
corners and 13 ps on the routed layout. The lane FIFO Gray buses, which
must fit their capture hold at FF under their 220 ps bound at SS, are
repaired with buffers in a pass of their own, and their launch registers are
set to LVT at the tree stage and kept there. The lane capture registers are
centred in the window at SS with hold cells, and the routed stage's LVT step
serves both edges' branches (run hold-2). The latest ``core_clk`` port
register, the core reset synchronizer's first stage, moves beside its leaf
buffer at the tree stage, after a clean build put it 30.9 ps from the port
registers' mean (run signoff-25). A first clean build failed equivalence, because the restitching
had moved a repair inverter that also fed logic (run signoff-24).

Checks. ``make hold_cells`` runs among the measurements of the final layout
and fails on a hold cell that no mode and corner classifies, as on a hold
buffer that drives nothing. ``make hold_gap`` is a probe, not a check.

.. list-table:: Hold cells by class, release 2.0.1 (run hold-1) and release 2.1 (run signoff-26)
   :header-rows: 1

   * - class
     - release 2.0.1
     - release 2.1
   * - scan input, launch on the same clock leaf
     - 6
     - 28
   * - scan input, launch on another leaf
     - 2,745
     - 103
   * - scan input from a port
     - 12
     - 0
   * - D between domains
     - 416
     - 258
   * - D from an input port
     - 1,435
     - 852
   * - other D
     - 525
     - 366
   * - asynchronous reset pin
     - 11
     - 3
   * - macro pin
     - 750
     - 273
   * - all, and their area
     - 5,900, 484.96 um2
     - 1,883, 134.27 um2
   * - in series with another
     - 2,889
     - 1,132

.. list-table:: Release 2.1 against release 2.0.1
   :header-rows: 1

   * - figure
     - release 2.0.1 (signoff-23)
     - release 2.1 (signoff-26)
   * - standard-cell area; routed cells; utilization
     - 8,874.8 um2; 52,145; 60.5%
     - 8,533.0 um2; 48,086; 60.0%
   * - setup, func, SS / FF
     - +10.5 / +113.7 ps
     - +6.1 / +111.9 ps
   * - hold, func, SS / FF
     - +35.5 / +9.6 ps
     - +41.6 / +11.7 ps
   * - setup, shift, SS / FF
     - +185.4 / +295.9 ps
     - +189.9 / +295.9 ps
   * - hold, shift, SS / FF
     - +33.5 / +7.2 ps
     - +35.7 / +5.5 ps
   * - ``core_clk`` insertion, skew over every sink, SS
     - 334.6, 55.6 ps
     - 328.6, 50.5 ps
   * - ``core_clk`` skew over every sink, FF
     - 44.7 ps
     - 39.7 ps
   * - port registers from their mean, worst (``core_clk``, SS)
     - 26.9 ps
     - 19.7 ps
   * - ``cfg_clk`` and ``fwd_clk`` insertion, SS
     - 334.9, 206.7 ps
     - 333.8, 207.9 ps
   * - lane window setup / hold, SS
     - 109.8 / 116.7 ps
     - 103.3 / 104.7 ps
   * - lane window setup / hold, FF
     - 153.3 / 138.6 ps
     - 156.9 / 132.5 ps
   * - Gray-bus spread, SS / FF
     - 63.1 / 32.3 ps
     - 56.6 / 26.8 ps
   * - ``scan_en`` tree, SS
     - 352.5 to 883.8 ps
     - 349.0 to 869.1 ps
   * - scan chains, registers per chain
     - 842 or 843 / 314 / 823 or 824
     - the same
   * - scan hops on one clock leaf
     - 4,279 of 12,765
     - 11,554 of 12,765
   * - slew at SS, capacitance at FF
     - 259.6 ps, 9.2 fF
     - 263.5 ps, 9.3 fF
   * - power, workload
     - 55.1 mW
     - 54.9 mW
   * - static drop, VDD / VSS
     - 0.61% / 0.56%
     - 0.60% / 0.56%

Kept or beaten: the hold cells and their area, the cell area, functional hold
at SS and FF, hold in shift at SS, shift setup, the ``core_clk`` insertion,
skew and port register spread, the lane window's setup at FF, the Gray-bus
spread, the register files' read enables (+94.6 and +96.0 ps at SS, against
+78.3 and +81.1), the power and the drop. Worse, with their causes:

* Functional setup at SS is +6.1 ps (10.5), on lane 3's read pointer Gray
  bus, and capture hold at FF in shift is +5.5 ps (7.2), on lane 1's write
  pointer bus. Each bus fits its capture hold at FF within its 220 ps bound at
  SS, and without the router's padding its cells stop at the margin; the
  routed stage's LVT step then trades the two as before.
* The lane window at SS keeps 103.3 ps of setup and 104.7 ps of hold (109.8
  and 116.7 ps), and 132.5 ps of hold at FF (138.6 ps). Without the padding
  the falling-edge branches are centred by whole hold cells, whose smallest
  takes about 35 ps at SS in front of a capture register.
* ``fwd_clk`` insertion is 207.9 ps (206.7) and the lane capture skew at
  most 8.2 ps (7.8); the ``scan_en`` tree keeps +205.3 ps of hold at SS and
  +106.0 ps at FF (208.3, 107.7); the worst slew at SS is 263.5 ps (259.6).
  Each is within 4 ps, from different routing of the same trees.

Not run: no test patterns are generated; a build with the lane inputs'
branches on buffers, as the Gray buses are, which might restore the window
at SS; the R2-02 catch case stays a listed miss (``make cts_catches``).

Release 2.0.1
-------------

Release 2.0.1 has release 2.0's RTL, bench, outline and pins. From a clean
checkout of commit efa06cd, ``make signoff`` gave SIGNOFF PASS with 30
checks passed and every own check passing in 30 minutes 10 s (run
signoff-23), and the pending list is empty. The release
bars gave SIGNOFF PASS with 31 checks passed at commit 91f7496, which adds
that run's table (run release-7).

Flow. Every timing session of the flow, the measurements included, reads the
copies of the kit's sequential Liberty without the clock gates' enable
condition, which make writes before the floorplan (design review T-02). On
release 2.0's layout the router's timer had timed all 29,417 shift ends with
the kit's own files too, and only the open timer lost 21,336 of them (run
shift-1), so the copies changed no placement: the placed database is byte for
byte release 2.0's. The repair sessions define the shift scenes before the
wires and read both modes' constraints again once the wires are estimated or
extracted, so that the port references follow the wires as at sign-off.
Taken before the wires, the shift reference was a ``cfg_clk`` register whose
clock on the new layout came about 12 ps later than the sign-off's reference
at FF, and the functional ``core_clk`` reference about 7 ps late (run
shift-2). The early start of the ``axil_*`` and ``sym_strobe`` inputs in the
flow's shift timing drops from 30 ps (45 ps after routing) to 10 ps, the
measured residue of the router's extraction at those inputs (design review
T-05). The routed stage gives the hold buffers of the lane inputs'
rising-edge branches their LVT twins while the window setup at SS is under
110 ps and every mode and corner keeps 15 ps of hold, which took the window
setup at SS from 76.9 to 109.8 ps (125 buffers, run shift-2).

Checks. ``make shift_endpoints`` counts the ends that scan shift times in a
session set up as the flow's and in the open timer on the sign-off's files, by
clock and pin, and fails where a class differs. ``make scan_enable`` times the
``scan_en`` tree alone, which neither mode times. Each has a catch case
that it rejects.

Documents. The specification, the shift constraints and the flow's comments
state that the shift constraints time the capture cycle as well, with every
domain on one ``scan_clk`` pulse, so that hold on the crossings, between
``core_clk`` and ``cfg_clk`` and from the inputs is capture hold. The
integration notes give the budgets at capture and the window for
``scan_en``. The design review adds T-01 to T-05.

.. list-table:: Ends timed in scan shift at FF, setup and hold alike (SS gives the same counts)
   :header-rows: 1

   * - layout, side
     - ``core_clk``
     - ``fwd_clk``
     - ``cfg_clk``
     - output ports
     - all
   * - release 2.0, router's timer, kit's files (the flow)
     - 17,814
     - 10,807
     - 629
     - 167
     - 29,417
   * - release 2.0, open timer, copies (the sign-off's)
     - 17,814
     - 10,807
     - 629
     - 167
     - 29,417
   * - release 2.0, open timer, kit's files
     - 5,513
     - 1,772
     - 629
     - 158
     - 8,072
   * - release 2.0.1, router's timer, copies (the flow)
     - 17,814
     - 10,807
     - 629
     - 167
     - 29,417
   * - release 2.0.1, open timer, copies (the sign-off's)
     - 17,814
     - 10,807
     - 629
     - 167
     - 29,417

.. list-table:: Release 2.0.1 against release 2.0
   :header-rows: 1

   * - figure
     - release 2.0 (signoff-22)
     - release 2.0.1 (signoff-23)
   * - setup, func, SS / FF
     - +7.3 / +114.0 ps
     - +10.5 / +113.7 ps
   * - hold, func, SS / FF
     - +31.9 / +10.7 ps
     - +35.5 / +9.6 ps
   * - setup, shift, SS / FF
     - +190.1 / +296.7 ps
     - +185.4 / +295.9 ps
   * - hold, shift, SS / FF
     - +26.7 / +4.0 ps
     - +33.5 / +7.2 ps
   * - ``core_clk`` insertion, skew over every sink, SS
     - 333.7, 56.8 ps
     - 334.6, 55.6 ps
   * - ``core_clk`` skew over every sink, FF
     - 43.4 ps
     - 44.7 ps
   * - ``core_clk`` port registers from their mean
     - 26.4 ps
     - 26.9 ps
   * - ``cfg_clk`` and ``fwd_clk`` insertion, SS
     - 334.4, 206.9 ps
     - 334.9, 206.7 ps
   * - lane window setup / hold, SS
     - 99.4 / 115.8 ps
     - 109.8 / 116.7 ps
   * - lane window setup / hold, FF
     - 153.2 / 138.5 ps
     - 153.3 / 138.6 ps
   * - Gray-bus spread, SS / FF
     - 70.9 / 30.0 ps
     - 63.1 / 32.3 ps
   * - ``scan_en`` tree, SS (run shift-1 on release 2.0)
     - 359.5 to 875.7 ps
     - 352.5 to 883.8 ps
   * - hold buffers, of them LVT
     - 5,936, 28
     - 5,900, 143
   * - routed cells
     - 52,049
     - 52,145
   * - power, workload
     - 55.1 mW
     - 55.1 mW
   * - static drop, VDD / VSS
     - 0.61% / 0.55%
     - 0.61% / 0.56%
   * - register files' read enables, SS
     - +104.4, +104.7 ps
     - +78.3, +81.1 ps

Setup at SS, hold at FF in shift, the lane margins, the ``core_clk`` skew at
SS, the Gray-bus spread at SS and the power keep or beat release 2.0's.
Functional hold at FF is 1.1 ps lower, at a scan input of the packetizer's
buffer (``g_buffer[0].data[132]``) that the routed repair reads at +9.9 ps,
above its 5 ps margin, and ``core_clk`` insertion and the port registers'
spread are 0.9 and 0.5 ps higher with the same tree on different routing.
Routed cells are 96 more: 36 fewer hold buffers and 194 more rebuffers from
the setup repair, which reads the port paths from references on the wires.
These are listed as misses against release 2.0's figures; every target and
limit is met.

Not run: no test patterns are generated; the eco sign-off configurations are
retired; the hold-trim and LVT steps have no catch test of their own and are
covered by the sign-off's slack items; how late the ``cfg_clk`` registers are
clocked against the ``core_clk`` registers in test is read only through the
shift constraints' slack. The R2-02 catch case stays a listed miss (``make
cts_catches``).

Release 2.0
-----------

Release 2.0 keeps the function of release 1.3.1 at every port and lays it
out afresh, from RTL that holds both ECOs of releases 1.2 and 1.3, with what
they taught built into the base flow. From a clean checkout of commit 9ea1c5a,
``make signoff`` gave SIGNOFF PASS with every own check passing (run
signoff-22), and the pending list is empty. The release bars gave SIGNOFF
PASS with 31 checks passed at commit 4ec93b5, which adds that run's table and
the documents (run release-6).

RTL and bench. ``rtl/`` is release 1.1's frozen RTL with the patches of eco1
and eco2 applied in that order, and ``tb/`` release 1.1's bench with eco1's
patch, as the ECO builds applied them. Both equal, file for file, the copies
that release 1.3.1's build made, and the bench keeps the arrival-order run
(run fold-1). Synthesis gives the netlist of release 1.3.1's twice-patched
synthesis, 37,441 cells. The one RTL change after the freeze is the
tracker's assertion that the sweep index names one of the 29 entries
whenever a merge ends, which the equivalence job's setting for unknowns
relies on (run equiv-1). A sign-off fault that restores release 1.1's pick
order fails the bench, and one that lets the sweep visit lanes 29 to 31 fails
all twelve runs on the assertion.

Floorplan and clocks. The outline by the specification's rule is a die of
277.56 x 223.02 um, 1.0% larger than release 1.3.1's, with every pin on its
edge in release 1.3.1's order (run freeze-1). The clock gate of each macro
clock pin is found by query, sized to ICGx8DC and fixed beside its pin, and
joins the register tree on the parent net of the nearest register leaf, so
every macro pin lies inside the registers' span (run cts-4). The M6 supply
straps stand at 10.8 um, which lets one detailed routing call end clean
(run route-7).

Repair. Every repair session holds both modes, so no hold buffer for scan
shift takes setup that the functional mode needs (run cts-6). Hold is
repaired at the slow corner alone before both corners, because the repair
counts a buffer at the fast corner's delay and the shift misses lie at the
slow one (run cts-7). The routed stage takes back the hold buffers that serve
one register alone where its setup is short or where it is a lane input's
rising-edge register, and puts the Gray buses' hold buffers on LVT where
their bound is short (run trim-1).

Checks. The clock report, the clock-pin slew check, the lane margins and the
Gray-bus spread of the final layout read the parasitics of the sign-off's
extractor, where they read the router's (run extract-1). The clock tree stage
runs the clock report over every ``core_clk`` sink and stops over the limits
(run cts-4). The activity check's pin list is generated from the netlist's
macro instances and checked against the RTL's. The floorplan check holds the
frozen outline and release 1.3.1's pin order. The equivalence job takes an
unknown of the RTL as any value, with the evidence of run equiv-1. The ECO
configurations, their frozen tables and the macro clock arrival check against
release 1.2 are gone with the ECOs.

.. list-table:: Release 2.0 against release 1.3.1 (runs signoff-22 at commit 9ea1c5a and signoff-16 at commit 00b5831)
   :header-rows: 1
   :widths: 34 14 28 24

   * - target
     - limit
     - release 2.0
     - release 1.3.1
   * - setup, func, SS / FF
     - 0 ps
     - +7.3 / +114.0 ps
     - +7.1 / +114.2 ps
   * - hold, func, SS / FF
     - 0 ps
     - +31.9 / +10.7 ps
     - +32.4 / +6.8 ps
   * - setup and hold, shift
     - 0 ps
     - +190.1 ps setup (SS), +26.7 ps hold (SS), +4.0 ps hold (FF)
     - +161.7 ps setup (SS), +9.7 ps hold (SS), +6.8 ps hold (FF)
   * - ``core_clk`` insertion and skew over every sink, SS
     - 350 ps, 80 ps
     - 333.7 ps, 56.8 ps (the macro pins inside the registers' span)
     - 346.8 ps, 69.2 ps
   * - ``core_clk`` skew over every sink, FF
     - 80 ps
     - 43.4 ps
     - 44.1 ps
   * - ``cfg_clk`` insertion, SS; against ``core_clk``, SS / FF
     - 420 ps; 80 ps
     - 334.4 ps; 57.5 / 43.4 ps
     - 333.3 ps; 64.0 / 39.6 ps
   * - ``fwd_clk`` insertion, capture skew in each lane, SS
     - 350 ps, 80 ps
     - 206.9 ps, 4.6 to 7.9 ps
     - 214.7 ps, 7.5 to 15.0 ps
   * - capture setup and hold in the window, worst lane input, SS; FF
     - 0 ps
     - 99.4, 115.8 ps; 153.2, 138.5 ps
     - 65.2, 103.0 ps; 130.6, 135.6 ps
   * - Gray-bus arrival spread, SS / FF
     - 300 ps
     - at most 70.9 / 30.0 ps
     - at most 69.8 / 31.8 ps
   * - port registers from their mean, every clock and corner
     - 30 ps
     - at most 26.4 ps (``core_clk`` at SS)
     - at most 16.3 ps
   * - clock-pin slew at TT, registers / macro pins
     - 60 ps
     - 33.6 / 23.2 ps (project's check); sign-off 33.7 ps
     - 52.0 / 27.7 ps; sign-off 50.2 ps
   * - register files' read enables at their gates, SS
     - 0 ps
     - +104.4, +104.7 ps
     - +10.9, +13.1 ps
   * - hold into grid bank 5 at FF
     - 0 ps
     - +20.4 ps
     - +13.2 ps
   * - static IR drop, VDD / VSS
     - 2.5%
     - 0.61% VDD, 0.55% VSS
     - 0.44% / 0.50%
   * - power, workload run
     - 58 mW (project's goal)
     - 55.1 mW
     - 55.0 mW
   * - cells: synthesis; placed and routed
     - about 50,000 placed
     - 37,441; 43,035 at placement, 52,049 routed
     - 35,317 (release 1.1); 40,826 at placement (release 1.1), 51,372 routed
   * - utilization, routed
     - 56% at start
     - 60.6%
     - 61.0%
   * - scan chains, registers per chain
     - 1,000
     - 842 or 843 (``fwd_clk``), 314 (``cfg_clk``), 823 or 824 (``core_clk``)
     - 842 or 843, 314, 822 to 825

Figures of the clock report, the lane margins, the Gray-bus spread and the
clock-pin slew are the project's checks on the parasitics of the sign-off's
extractor (run extract-1); the timing and drop are the sign-off's. Macro
paths and power rest on the macros' typical views and are estimates.

Release 1.3.1's thin items, read on release 2.0. The Gray buses: the least
functional setup at SS is +7.3 ps on the lane FIFO write pointers' buses
(release 1.3.1: +7.1 ps on lane 1's), and the same bits hold +4.0 ps
of shift hold at FF. Their bound and their hold in shift leave 11 to 15 ps
between them in all, which the LVT step shares out. Hold at FF: +4.0 ps in shift on lane 1's write bus bit 3 and +10.7 ps in the
functional mode at a lane FIFO word's scan input, where release 1.3.1 kept
+6.8 ps in both modes at a section queue scan input.
The register files' read enables keep over 100 ps, since their gates now
stand beside the macros on the register tree. ``core_clk`` keeps 16.3 ps of
insertion and 23.2 ps of skew to the limits.

Not caught, open or not run in release 2.0:

* The catch case of design review R2-02, one macro gate left on the tree
  builder's own branch, is not caught: the builder balances that branch with
  the registers, so ``make cts_catches`` fails and stays a listed miss (run
  cts-4). A gate moved to a trunk net is caught.
* The ``core_clk`` port registers lie up to 26.4 ps from their mean at SS,
  against 30 ps; release 1.3.1 kept 16.3 ps.
* Placed cells are 4.1% over the planned 50,000. ``PENDING_ENTRIES`` stays 29 for
  release 1.3.1's behaviour at the ports (design review R2-04).
* No test patterns are generated for the scan chains; the shift simulation
  flushes and captures through all 16.
* The workload leaves grid bank 8 idle, so only the backpressure run shows
  its gate at work.

Release 1.3.1
-------------

Release 1.3.1 revises the power recovery ECO eco2 of release 1.3, with no
RTL change, and closes release 1.3's two open items. The clock report now
counts the macro clock pins in each clock's insertion and skew, with the
``cfg_clk`` divider excluded (specification, Insertion and skew). Grid bank
5's leaf hangs on a trunk net, so its pin arrived 70 to 100 ps before every
other ``core_clk`` sink in releases 1.1 to 1.3; two buffers on the branch
from its leaf to its gate now bring it into the skew, while the trunk keeps
its pins and its 90.9 um of wire. The ECO no longer repairs on the router's
own timing, which read the register files' read enables 30 ps worse than the
sign-off: it routes its cells without repair, extracts the routed layout with
the sign-off's extractor, and repairs on those parasitics one corner at a
time with the inputs of a gate timed one by one, where it reads within 1 ps
of the sign-off (run eco2-7). It then needs 12 setup buffers instead of 31,
and no hold buffer. A check of its own counts every macro clock pin's edges
against its access cycles in the bench's workload and backpressure runs, on
the RTL and on the layout netlist, and fails on a gate held open, which the
bench cannot see.

Release 1.3.1 is signed off. From a clean checkout of commit 00b5831,
``make signoff`` exited 0 (run signoff-16, 62 minutes on 8 threads), with SIGNOFF
PASS for releases 1.1 (28 checks), 1.2 (29) and 1.3.1 (29), each hand-off
read back alone within 1 ps of its sign-off, and every own check passed on
the three layouts. ``signoff run signoff/fhc_slice_eco2.toml --release`` on the same checkout
gave SIGNOFF PASS with 30 checks (run release-5). The pending list is empty. The committed
views, scan table and layout picture are release 1.3.1's. The release is rebuilt from its commit:
``git checkout 00b5831`` and ``make signoff``, which builds its views in ``build/eco2/handoff/``. Power by class in
the workload run (run signoff-16, ``scripts/power_classes.py``) is grid
macros 0.65 mW, egress macros 2.24, register files 0.83, clock tree 4.07 (the
15 gates and bank 5's two buffers included), registers 5.95, logic 2.67,
leakage 1.69, and the specification's macro figures 36.90.

.. list-table:: Release 1.3.1 against release 1.3 (runs signoff-16 and signoff-15; commits 00b5831 and 19e15e8, with release 1.3's eco2 sign-off at 86ef647)
   :header-rows: 1
   :widths: 34 14 28 24

   * - target
     - limit
     - release 1.3.1
     - release 1.3
   * - setup, func, SS / FF
     - 0 ps
     - +7.1 / +114.2 ps
     - +7.2 / +114.2 ps
   * - hold, func, SS / FF
     - 0 ps
     - +32.4 / +6.8 ps
     - +36.8 / +9.0 ps
   * - setup and hold, shift
     - 0 ps
     - +161.7 ps setup (SS), +9.7 ps hold (SS), +6.8 ps hold (FF)
     - +161.5, +9.7, +9.0 ps
   * - ``core_clk`` insertion and skew over every sink, SS
     - 350 ps, 80 ps
     - 346.8 ps, 69.2 ps (registers alone 64.0 ps)
     - 346.8 ps, 135.2 ps: missed (registers alone 64.0 ps; run eco2-7)
   * - ``core_clk`` skew over every sink, FF
     - 80 ps
     - 44.1 ps
     - 76.5 ps (run eco2-7)
   * - ``cfg_clk`` insertion, SS; against ``core_clk``, SS / FF
     - 420 ps; 80 ps
     - 333.3 ps; 64.0 / 39.6 ps
     - the same
   * - ``fwd_clk`` insertion, capture skew in each lane, SS
     - 350 ps, 80 ps
     - 214.7 ps, 7.5 to 15.0 ps
     - the same
   * - port registers from their mean, every clock and corner
     - 30 ps
     - at most 16.3 ps (``core_clk`` at SS)
     - the same
   * - clock-pin slew at TT, registers / macro pins
     - 60 ps
     - 52.0 / 27.7 ps (project's check); sign-off 50.2 ps
     - 52.0 / 27.2 ps; 50.2 ps
   * - macro clock pins against release 1.2, SS and FF
     - 10 ps
     - 14 pins within -5.4 to +8.6 ps; bank 5 moved by design to 277.6 ps
       (SS) and 157.0 ps (FF)
     - 14 pins the same; bank 5 +28.0 ps (SS): missed
   * - hold into grid bank 5 at FF, func and shift
     - the design's least hold, +9.0 ps
     - +13.2 ps
     - +45.4 ps
   * - Gray-bus arrival spread, each lane FIFO
     - 300 ps
     - at most 69.8 ps (SS), 31.8 ps (FF)
     - the same
   * - capture setup and hold inside the window, every lane
     - >= 0
     - worst setup 65.2 ps, hold 103.0 ps (SS); 130.6 ps, 135.6 ps (FF)
     - the same
   * - static IR drop per rail
     - 2.5%
     - 0.44% VDD, 0.50% VSS (estimate)
     - the same
   * - slew and capacitance limits
     - Liberty's
     - worst 269 ps of 320 ps at SS
     - the same
   * - DRC, LVS, routing
     - clean
     - pass, 0 router violations
     - the same
   * - time-domain samples, compressed PRBs per 1,000 core cycles; sections a symbol
     - 888, 166; 2,184
     - 888, 166; 2,184
     - the same
   * - bench runs, coverage, mutants
     - all, 90%, 85% and 70%
     - 12 of 12 (release 1.2's bench), also in four states; 99.7%, 98.9%;
       30 of 30, 20 of 20
     - the same
   * - macro clock edges against access cycles, every pin
     - equal
     - equal at all 15 pins, workload and backpressure runs, RTL and
       netlist; an open gate is caught
     - not checked
   * - equivalence, ECO netlist against its synthesis
     - proved
     - 6 of 6 items
     - 6 of 6
   * - hand-off read back alone against the sign-off
     - 1 ps
     - within 1 ps, both modes, SS and FF
     - the same
   * - scan chains of at most 1,000 registers, by domain
     - 1,000
     - 842 or 843 / 314 / 822 to 825, unchanged; shift simulation of all 16
       passes
     - the same
   * - ECO bounds: cells added, removed, moved; nets rerouted
     - 60, 15, 0; 400
     - 29, 14, 0; 218
     - 58, 14, 0; 433: missed
   * - utilization; SLVT share; placed cells
     - 56% start; 32%; about 50,000
     - 61.0%; 0%; 51,372
     - 61.0%; 0%; 51,401
   * - power (workload, typical macro views)
     - 58 mW (ECO goal)
     - 55.0 mW (estimate)
     - 55.0 mW

Thin items of release 1.3.1:

* FF hold is +6.8 ps in both modes, on the scan input of
  ``u_section_queue.slot_previous[99]``. The gates' larger clock pins delay
  its clock by 5.5 ps. Release 1.3 had +9.0 ps there, because its repair on
  the router's extraction had put a hold buffer on that path.
* The skew over every sink keeps 10.8 ps, and the hold into bank 5 keeps
  4.2 ps above +9.0 ps.
* The register files' read enables have +10.9 and +13.1 ps at their gates.
* The workload leaves grid bank 8 idle, so only the backpressure run shows
  its gate at work.
* The eco1 clock gate copies of the section list reach 67.3 ps of clock-pin
  slew at TT, which is held to the library's limit only.

The skew over every sink is a miss of releases 1.1 (134.6 ps at SS, 81.6 ps
at FF), 1.2 (163.2 ps and 92.7 ps) and 1.3 (135.2 ps). Their layouts stay as
they are, and the clock report prints the figure as a miss on the frozen
layouts.

Release 1.3
-----------

Release 1.3 is the power recovery ECO eco2 on the routed layout of release
1.2. Every one of the 15 macro clock pins (nine grid banks, two egress macros,
and the read and write clocks of the two section queue register files) now
has a clock gate in its memory wrapper, enabled by that port's access, and
``test_en`` opens every gate in scan shift. Behaviour at every port is that
of release 1.2, whose bench passes unchanged. The RTL change is the patch in
``eco/eco2``, applied after eco1's to a copy; ``make eco2`` derives the layout
patch from the eco1 and eco2 syntheses and puts an ``ICGx8DC_ASAP7_75t_L`` in
place of the leaf buffer of each macro but grid bank 5, whose leaf stays and
drives its gate, on release 1.2's routed database (see the
specification's Macro clocks section and run records eco2-1 to eco2-6). Its
sign-off configuration is ``signoff/fhc_slice_eco2.toml``.

Release 1.3 is not signed off. From a clean checkout of commit 19e15e8,
``make signoff`` (run signoff-15, 55 minutes on 8 threads) gave SIGNOFF PASS
for releases 1.1 and 1.2, and every own check passed on the three layouts
except one: grid bank 5's clock pin arrives 28.0 ps later than in release 1.2
at SS (16.3 ps at FF), against the ECO's bound of 10 ps. Its leaf hangs on the
trunk above the section list, where a gate in the leaf's place took
``core_clk`` insertion over 350 ps, so the leaf stays there and drives the
gate. The eco2 sign-off (same checkout, pulled to commit 86ef647, which
changed only its make rule) gave SIGNOFF OPEN with
28 checks passed: the ECO routed 433 nets again against its own bound of 400,
because the register files' read enables meet their gates' setup only through
repair of their paths. ``--release`` therefore failed on that goal (run
release-4). Both items stood in ``signoff/pending`` with their causes until
release 1.3.1 closed them.

.. list-table:: Release 1.3 against release 1.2 (run signoff-15 for both, at commit 19e15e8, and its eco2 sign-off at commit 86ef647)
   :header-rows: 1
   :widths: 34 14 28 24

   * - target
     - limit
     - release 1.3
     - release 1.2
   * - setup, func, SS / FF
     - 0 ps
     - +7.2 / +114.2 ps
     - +7.1 / +114.2 ps
   * - hold, func, SS / FF
     - 0 ps
     - +36.8 / +9.0 ps
     - +36.8 / +10.0 ps
   * - setup and hold, shift
     - 0 ps
     - +161.5 ps setup (SS), +9.7 ps hold (SS), +9.0 ps hold (FF)
     - +160.2, +9.7, +10.0 ps
   * - ``core_clk`` insertion and skew, SS
     - 350 ps, 80 ps
     - 346.8 ps, 64.0 ps
     - the same
   * - ``core_clk`` skew over every register and macro clock pin, SS
     - 80 ps
     - 135.2 ps: missed (clock report of run eco2-7)
     - 163.2 ps: missed (clock report of run signoff-16)
   * - ``cfg_clk`` insertion, SS; against ``core_clk``, SS / FF
     - 420 ps; 80 ps
     - 333.3 ps; 64.0 / 39.6 ps
     - the same
   * - ``fwd_clk`` insertion, capture skew in each lane, SS
     - 350 ps, 80 ps
     - 214.7 ps, 7.5 to 15.0 ps
     - the same
   * - port registers from their mean, every clock and corner
     - 30 ps
     - at most 16.3 ps (``core_clk`` at SS)
     - 19.8 ps (run signoff-14)
   * - clock-pin slew at TT, registers / macro pins
     - 60 ps
     - 52.0 / 27.2 ps (project's check); sign-off 50.2 ps
     - 52.0 / 31.3 ps; 50.2 ps
   * - macro clock pins against release 1.2, SS and FF
     - 10 ps
     - 14 pins within -5.4 to +8.6 ps; bank 5 +28.0 ps (SS), +16.3 ps (FF): open
     -
   * - Gray-bus arrival spread, each lane FIFO
     - 300 ps
     - at most 69.8 ps (SS), 31.8 ps (FF)
     - the same
   * - capture setup and hold inside the window, every lane
     - >= 0
     - worst setup 65.2 ps, hold 103.0 ps (SS); 130.6 ps, 135.6 ps (FF)
     - the same
   * - static IR drop per rail
     - 2.5%
     - 0.44% VDD, 0.50% VSS (estimate)
     - 0.78%, 1.00%
   * - slew and capacitance limits
     - Liberty's
     - worst 269 ps of 320 ps at SS
     - the same
   * - DRC, LVS, routing
     - clean
     - pass, 0 router violations
     - the same
   * - time-domain samples, compressed PRBs per 1,000 core cycles; sections a symbol
     - 888, 166; 2,184
     - 888, 166; 2,184
     - the same
   * - bench runs, coverage, mutants
     - all, 90%, 85% and 70%
     - 12 of 12 (release 1.2's bench); 99.7%, 98.9%; 30 of 30, 20 of 20;
       the 12 runs also in four states
     - the same, four-state runs not run
   * - equivalence, ECO netlist against its synthesis
     - proved
     - 6 of 6 items
     - 6 of 6
   * - hand-off read back alone against the sign-off
     - 1 ps
     - within 1 ps, both modes, SS and FF
     - the same
   * - scan chains of at most 1,000 registers, by domain
     - 1,000
     - 842 or 843 / 314 / 822 to 825, unchanged; shift simulation of all 16
       passes
     - the same
   * - ECO bounds: cells added, removed, moved; nets rerouted
     - 60, 15, 0; 400
     - 58, 14, 0; 433: open
     - 3,381, 132, 0; 6,267 (own bounds)
   * - utilization; SLVT share; placed cells
     - 56% start; 32%; about 50,000
     - 61.0%; 0%; 51,401
     - 61.0%; 0%; 51,357
   * - power (workload, typical macro views)
     - 58 mW (ECO goal)
     - 55.0 mW (estimate)
     - 96.4 mW

Power by class in the workload run, release 1.2 then 1.3 (mW, run signoff-15,
``scripts/power_classes.py``): grid macros 26.97 and 0.65, egress macros 6.02
and 2.24, register file macros 11.90 and 0.83, clock tree 4.25 and 4.08 (the
15 gates included), registers 5.96 and 5.95, logic 2.67 and 2.67, leakage
1.69 and 1.69, and the specification's macro figures 36.90 in both. The
enables' duty in the workload run is 0.023 at grid banks 0 to 7, 0 at bank 8,
0.368 at the egress macros, 0.137 at the register files' read clocks and
0.0016 at their write clocks.

Other open or thin items of release 1.3:

* FF hold is +9.0 ps, on a scan path of the C-plane parser whose wires the
  ECO's routing moved.
* The register files' read enables have +30.8 and +35.1 ps at their gates on
  the sign-off's parasitics, but under 7 ps on the router's own extraction.
* A macro clock gate whose enable is held at 1 is invisible to the bench (see
  the verification notes).
* The eco1 clock gate copies of the section list reach 67.3 ps of clock-pin
  slew at TT. The project's check holds them to the library's limit only,
  since the 60 ps limit applies to register and macro clock pins.

Release 1.2
-----------

Release 1.2 is the functional ECO eco1 on the routed layout of release 1.1.
It allocates waiting sections to pending entries in arrival order and
releases complete sections oldest first (design review R-12, E-01 to E-03),
and a configuration reset is never a symbol start (R-14, E-04). The frozen
RTL, bench, scripts and stage names of release 1.1 are unchanged; the RTL and
bench changes are the patches in ``eco/eco1``, and ``make eco1`` derives the
layout patch from the patched synthesis and applies it to release 1.1's
routed database (see the specification's RTL freeze section and run record
eco1-1). The ECO has its own sign-off configuration,
``signoff/fhc_slice_eco1.toml``, with the same locked limits and a [frozen]
table against release 1.1's routed layout.

Release 1.2 is signed off. From a clean checkout of commit d1df1c3,
``make signoff`` exited 0 (run signoff-14, 48 minutes on 8 threads): it
rebuilt release 1.1's routed layout, ran the ECO on it, ran every one of the
project's own checks on both layouts, and the sign-off command gave SIGNOFF
PASS for both configurations (release 1.1 with 28 checks, release 1.2 with
29), with each hand-off read back alone within 1 ps of its sign-off.
``signoff run signoff/fhc_slice_eco1.toml --release`` on the same clean
checkout gave SIGNOFF PASS with 30 checks and the release bars (run
release-3), and run signoff-15 gave both SIGNOFF PASS again from the clean
checkout of release 1.3. The committed views are now release 1.3.1's, so the
configurations of releases 1.1 and 1.2 compare them with the eco2 hand-off;
each release's own hand-off is built and read back against its sign-off.

The ECO replaced the cones of 58 changed registers and added the section
list, the sweep state, the pick snapshot and the reset mask: 3,381 cells
added, 132 removed, none resized and none of release 1.1's cells moved, 6,267
nets routed again (sign-off figures of run signoff-14, within the ECO's own
bounds of 3,600, 200, 0 and 7,000). The equivalence check proves the ECO
netlist against the patched synthesis, and the RTL check against the patched
RTL. How the patch is found, and the builds that decided the flow, are in
run record eco1-1.

.. list-table:: Release 1.2, the ECO layout (commit d1df1c3, run signoff-14)
   :header-rows: 1
   :widths: 34 14 34 18

   * - target
     - limit
     - release 1.2
     - release 1.1 (signoff-13)
   * - setup, func, SS / FF
     - 0 ps
     - +7.1 / +114.2 ps
     - +7.2 / +114.2 ps
   * - hold, func, SS / FF
     - 0 ps
     - +36.8 / +10.0 ps
     - +36.8 / +10.0 ps
   * - setup and hold, shift
     - 0 ps
     - +160.2 ps setup (SS), +9.7 ps hold (SS), +10.0 ps hold (FF)
     - +168.3, +9.4, +10.0 ps
   * - ``core_clk`` insertion and skew, SS
     - 350 ps, 80 ps
     - 346.8 ps, 64.0 ps
     - 310.6 ps, 28.5 ps
   * - ``core_clk`` skew over every register and macro clock pin, SS
     - 80 ps
     - 163.2 ps: missed (clock report of signoff-16)
     - 134.6 ps: missed
   * - ``cfg_clk`` insertion, SS
     - 420 ps
     - 333.3 ps
     - 332.0 ps
   * - ``cfg_clk`` registers against ``core_clk`` registers (plan)
     - 80 ps
     - 64.0 ps at SS, 39.6 ps at FF
     - 49.8, 38.3 ps
   * - ``fwd_clk`` insertion, capture skew in each lane, SS
     - 350 ps, 80 ps
     - 214.7 ps, 7.5 to 15.0 ps
     - the same
   * - port registers from their mean, every clock and corner
     - 30 ps
     - at most 19.8 ps (``core_clk`` at SS); sign-off clocks item passes
     - 11.8 ps
   * - clock-pin slew at TT
     - 60 ps
     - 50.2 ps, at a register of the section list
     - 39.2 ps
   * - Gray-bus arrival spread, each lane FIFO
     - 300 ps
     - at most 69.8 ps (SS), 31.8 ps (FF)
     - the same
   * - capture setup and hold inside the window, every lane
     - >= 0
     - worst setup 65.2 ps, hold 103.0 ps (SS); 130.6 ps, 135.6 ps (FF)
     - 64.9 ps setup at SS, the rest the same
   * - static IR drop per rail
     - 2.5%
     - 0.78% VDD, 1.00% VSS (estimate)
     - the same
   * - slew and capacitance limits
     - Liberty's
     - worst 269 ps of 320 ps at SS
     - 263 ps
   * - DRC, LVS, routing
     - clean
     - pass, 0 router violations
     - the same
   * - time-domain samples, compressed PRBs per 1,000 core cycles
     - 888, 166
     - 888, 166
     - the same
   * - sections a symbol at the stated rate (one-PRB sections, 8 carriers)
     - 2,184
     - 2,184, each sent within its symbol; the allocation list's depth K
       is 10 (specification, Section queue and allocation)
     - not measured
   * - bench runs, coverage, mutants
     - all, 90%, 85% and 70%
     - 12 of 12 (patched bench); 99.7% of lines, 98.9% of branches; 30 of
       30 and 20 of 20
     - 12 of 12; 99.7%, 98.9%; all
   * - hand-off read back alone against the sign-off
     - 1 ps
     - within 1 ps, both modes, SS and FF
     - the same
   * - scan chains of at most 1,000 registers, by domain
     - 1,000
     - 842 or 843 / 314 / 822 to 825, shift simulation of all 16 passes
     - 765 or 766 on ``core_clk``
   * - utilization; SLVT share
     - 56% start; 32%
     - 61.0% routed; 0%
     - 60.2%; 0%
   * - placed cells (planned size)
     - about 50,000
     - 51,357 placed, 37,494 synthesized
     - 48,108, 35,304
   * - power (workload, typical macro views)
     - none
     - 96.4 mW, 83.5 mW of it in the macros (estimate)
     - 95.8 mW

The thin margins of release 1.1 remain, and the ECO adds two: ``core_clk``
insertion is 346.8 ps against 350 ps, at the section list's registers behind
their new clock gates, and the clock-pin slew there is 50.2 ps against 60 ps.

The open items that release 1.2 shares with release 1.1 are listed in the
section on release 1.1.

Release 1.1
-----------

Release 1.1 is commit ce1c76a, with the records, documents and layout
picture of its runs in the commits after it. It differs from release 1.0 in
the layout flow and the bench; the RTL is the same.

* Placement holds the ``cfg_clk`` domain in the south-east corner beside the
  AXI4-Lite pins, and its tree spreads only there. The plan's balance of
  ``cfg_clk`` against ``core_clk`` went from 105.0 to 49.8 ps at SS, and the
  ``cfg_clk`` port registers from 29.6 to 1.6 ps of their mean (design
  review R-13, run record cts-2). The floorplan check holds the domain to the
  corner.
* In scan shift the ``fwd_clk`` registers are aimed at the lanes' own
  ``core_clk`` registers, so the Gray buses' shift hold buffers cost the two
  directions about the same part of their bound.
* The bench checks the arrival-number mark of every queue slot, which the
  mutant that survived release 1.0 now fails, and holds pending sections,
  one of ten symbols, through two configuration resets, after an even and
  an odd number of strobes. The specification now gives the outcome of such
  a reset as the design has it (design review R-14).
* In release 1.1 the views in ``views/`` and the figures of the
  integration notes came from the layout of run signoff-13; they are now
  release 1.3.1's.

Release 1.1 is signed off. From a clean checkout of commit ce1c76a,
``make signoff`` exited 0 (run signoff-13): the sign-off command gave SIGNOFF
PASS, every one of the project's own checks passed, and the hand-off views
read back alone gave the sign-off's slacks. ``signoff run
signoff/fhc_slice.toml --release`` gave SIGNOFF PASS with the release bars
(run release-2). The pending list was empty at that commit.

The RTL is frozen at commit 3c38b6b with 29 pending entries, chosen by the
plan's size rule (run record size-1), and with the outline that it gives at
56%: a die of 276.264 x 221.94 um (61,314 um2) and a core of 271.944 x
217.62 um (see the specification's Size, Floorplan and RTL freeze sections).
The table gives release 1.1's figures with the commit and run of each.

.. list-table:: Release 1.1 (commit ce1c76a)
   :header-rows: 1
   :widths: 34 14 24 16 12

   * - target
     - limit
     - measured
     - commit, run
     - state
   * - setup, func, SS / FF
     - 0 ps
     - +7.2 / +114.2 ps
     - ce1c76a, signoff-13
     - met
   * - hold, func, SS / FF
     - 0 ps
     - +36.8 / +10.0 ps
     - ce1c76a, signoff-13
     - met
   * - setup and hold, shift
     - 0 ps
     - +168.3 ps setup (SS), +9.4 ps hold (SS), +10.0 ps hold (FF)
     - ce1c76a, signoff-13
     - met
   * - ``core_clk`` insertion and skew, SS
     - 350 ps, 80 ps
     - 310.6 ps, 28.5 ps
     - ce1c76a, signoff-13
     - met
   * - ``core_clk`` skew over every register and macro clock pin, SS
     - 80 ps
     - 134.6 ps (grid bank 5 at 182.1 ps)
     - 00b5831, release 1.1's layout rebuilt; clock report of signoff-16
     - missed
   * - ``cfg_clk`` insertion, SS
     - 420 ps
     - 332.0 ps
     - ce1c76a, signoff-13
     - met
   * - ``cfg_clk`` registers against ``core_clk`` registers (plan)
     - 80 ps
     - 49.8 ps at SS; 38.3 ps at FF
     - ce1c76a, signoff-13
     - met
   * - ``fwd_clk`` insertion, capture skew in each lane, SS
     - 350 ps, 80 ps
     - 214.7 ps, 7.5 to 15.0 ps
     - ce1c76a, signoff-13
     - met
   * - port registers from their mean, every clock and corner
     - 30 ps
     - at most 11.8 ps (project's check, ``core_clk`` at FF); ``cfg_clk``
       1.6 ps at SS; sign-off clocks item passes
     - ce1c76a, signoff-13
     - met
   * - clock-pin slew at TT
     - 60 ps
     - 39.2 ps
     - ce1c76a, signoff-13
     - met
   * - Gray-bus arrival spread, each lane FIFO
     - 300 ps
     - at most 69.8 ps (SS), 31.8 ps (FF)
     - ce1c76a, signoff-13
     - met
   * - capture setup and hold inside the window, every lane
     - >= 0
     - worst setup 64.9 ps, hold 103.0 ps (SS); 130.6 ps, 135.6 ps (FF)
     - ce1c76a, signoff-13
     - met
   * - static IR drop per rail
     - 2.5%
     - 0.78% VDD, 1.00% VSS (estimate)
     - ce1c76a, signoff-13
     - met
   * - slew and capacitance limits
     - Liberty's
     - worst 263 ps of 320 ps at SS
     - ce1c76a, signoff-13
     - met
   * - DRC, LVS, routing
     - clean
     - pass, 0 router violations
     - ce1c76a, signoff-13
     - met
   * - time-domain samples, compressed PRBs per 1,000 core cycles
     - 888, 166
     - 888, 166
     - ce1c76a, signoff-13
     - met
   * - bench runs, coverage, mutants
     - all, 90%, 85% and 70%
     - 12 of 12; 99.7% of lines, 98.9% of branches; 30 of 30 and 20 of 20
     - ce1c76a, signoff-13
     - met
   * - hand-off read back alone against the sign-off
     - 1 ps
     - within 0.001 ps, both modes, SS and FF
     - ce1c76a, signoff-13
     - met
   * - SLVT share of cells
     - 32%
     - 0%
     - ce1c76a, signoff-13
     - met
   * - starting utilization
     - 56%
     - 56% at the floorplan, 60.2% routed
     - ce1c76a, signoff-13
     - met
   * - scan chains of at most 1,000 registers, by domain
     - 1,000
     - 842 or 843 / 314 / 765 or 766, shift simulation passes
     - ce1c76a, signoff-13
     - met
   * - placed cells (planned size)
     - about 50,000
     - 48,108 placed, 35,304 synthesized, at 29 pending entries
     - ce1c76a, signoff-13
     - 3.8% under plan

Against release 1.0, the figures that changed are these (run record
signoff-13):

.. list-table:: Release 1.1 against release 1.0 (runs signoff-13 and signoff-12; commits ce1c76a and 54bce24)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
   * - setup, func, SS / FF
     - +7.2 / +114.2 ps
     - +6.8 / +112.9 ps
   * - hold, func, SS / FF
     - +36.8 / +10.0 ps
     - +35.8 / +10.2 ps
   * - setup SS, hold SS and FF, shift
     - +168.3, +9.4, +10.0 ps
     - +153.8, not recorded, +7.8 ps
   * - ``cfg_clk`` against ``core_clk``, SS / FF
     - 49.8 / 38.3 ps
     - 105.0 / 66.4 ps: missed at SS
   * - ``cfg_clk`` port registers from their mean, SS
     - 1.6 ps
     - 29.6 ps
   * - worst lane setup / hold margin, SS
     - 64.9 / 103.0 ps
     - 72.0 / 99.7 ps
   * - Gray-bus spread, SS / FF
     - 69.8 / 31.8 ps
     - 59.7 / 25.1 ps
   * - static drop VDD / VSS
     - 0.78 / 1.00%
     - 0.78 / 1.00%
   * - power
     - 95.8 mW
     - 96.3 mW
   * - placed cells
     - 48,108
     - 48,310
   * - mutants
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20

Open items (release 1.1 only):

* Waiting sections are allocated pending entries in queue slot order, so
  while every entry is in use two of them can leave against C-plane order
  (design review R-12). Release 1.2 fixes it, and also R-14.

Open items of releases 1.1 and 1.2:

* The Gray bus of lane 1's write pointer has +7.2 ps (+7.1 ps in release
  1.2) of setup at SS against its maximum delay of 220 ps. The read pointer's
  bus of lane 0 has +9.4 ps (+9.7 ps) of hold in shift at SS. In shift each
  bus needs hold buffers for the OCV of two clock trees that part at the
  ``scan_clk`` pin (run record cts-2).
* Hold at FF is +10.0 ps on lane 3's read pointer synchronizer, where shift
  hold is repaired with a 10 ps aim.
* Release 1.2's ``core_clk`` insertion is within 3.2 ps of its limit.
* The sign-off adds the specification's figure of each macro
  (power.macro_mw) to the macro's Liberty power, so the drop analysis takes
  7.3 mW for a register file (run record ir-1) where the requirements give
  1.2 mW. The drop passes with it.
* Known weaknesses of release 1.2's bench are listed in the verification
  notes: the pick round's phase is not visible at the ports, the E-04 case
  bounds the sections sent loosely, and the bench's time is near the
  sign-off's 40 s aim.

The static drop and the power rest on the macros' typical Liberty power, to
which the sign-off adds the specification's per-macro figure (83.5 of 95.8 mW
are macro power), so they are estimates, as is every timing figure on a
macro path. Scan shift is simulated, but no test patterns are generated for
the chains.

Release 1.2's layout has 51,357 cells, 2.7% over the planned 50,000, with
the ECO's 3,381 added cells. Release 1.1's routed layout has 48,108 cells,
3.8% under the planned 50,000. The size
rule chose 29 pending entries from the slope of two syntheses and the
routed-to-synthesized ratio of run signoff-8, and the confirming layout had
49,242 cells; later clock tree, lane input and scan enable changes removed
about 1,100. By the plan, flow changes after the freeze do not reopen the
value, and the design is not padded to reach the planned size.

Release 1.0
-----------

Release 1.0 is commit 54bce24, the first layout of the frozen RTL, built from
a clean checkout by ``make signoff`` (run signoff-12). The sign-off command
gave SIGNOFF PASS with 28 checks, and with the release bars 29 (run
release-1), and the hand-off read back within 1 ps of the sign-off. Release
1.0 is not signed off, because ``make signoff`` failed on one of the
project's own checks: the plan's balance of ``cfg_clk`` against ``core_clk``
was 105.0 ps at SS against 80 ps (66.4 ps at FF), after three attempts at
the divider and the reset synchronizer (run record cts-1). It stood in
``signoff/pending`` until release 1.1 met it. One mutant survived, of the
queue's slot mark, and the mutant item passed with it. Its thinnest margins
were +6.8 ps of setup at SS on the Gray bus of lane 1's read pointer, +7.8 ps
of hold at FF in scan shift, and the ``cfg_clk`` port registers at 29.6 ps
from their mean against 30 ps (run record signoff-12). Its figures stand
against release 1.1's in the section on release 1.1.
