signoff-27: release 2.2 from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
5ff32e8 in an empty build folder, at 8 threads, and exited 0 in 64 minutes
23 s. It built the one layout from the RTL to GDS, ran every own check on it,
built the hand-off views, ran the sign-off command, timed the hand-off views
alone against it and held the timing models to the block's own figures. The
layout equals the build of commit d2ae537 from which the views were
committed, view for view (the sign-off's rebuilt item). The sign-off's RTL
check took 30 minutes of the run.

.. code-block:: text

   SIGNOFF PASS fhc_slice: 30 passed; not applicable: frozen, antenna, levels, record
   READBACK PASS: every slack within 1 ps of the sign-off's
   MODEL CHECK PASS: every pin from 10 ps below to 3 ps above the block's own slack
   PASS  rebuilt     17 of 17 items passed
   PASS  bench       17 of 17 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 26 (all): rtl/section_queue.sv:316: u_section_queue.block_opening inverted in
           'slot_previous[i] <= 1'b1;', in the logic of u_section_queue.slot_previous
   coverage lines 99.61 %, branches 98.78 %; mutants all 29 of 30, control 20 of 20
   PASS  equiv        6 of 6 items passed
   PASS  gatesim     24 of 24 items passed
   PASS  slack       48 of 48 items passed
   PASS  clocks      16 of 16 items passed
   PASS  ir           2 of 2 items passed

The recorded figures went into ``runs/signoff.csv``.

.. code-block:: text

   setup  func SS   +9.0 ps   func FF +114.7 ps
   hold   func SS  +41.4 ps   func FF +8.8 ps (packetizer to egress macro 0 data)
   setup  shift SS +173.2 ps (scan_in[5] to lane 0's first register)   shift FF +250.3 ps
   hold   shift SS +22.4 ps (lane 0 read Gray bus bit 0, capture)       shift FF +8.0 ps
   cell area 9,122.8 um2   routed cells 51,604   utilization 60.96%   synthesis 40,988 cells
   power 55.2 mW (macros 42.3 mW)   static drop 0.55% VDD (3.82 mV), 0.57% VSS (3.96 mV)
   slew 272.3 ps of 320 ps at SS, capacitance 11.9 fF of 23.04 fF at FF (one hold cell's output)
   register files' read enables at SS: +74.8, +78.5 ps

Own checks on the sign-off extractor's parasitics:

.. code-block:: text

   core_clk every sink  SS 265.9 to 307.6 ps, skew 41.7 ps (registers 270.2 to 305.3 ps)
                        FF 158.5 to 198.2 ps, skew 39.7 ps
   cfg_clk  SS 326.7 to 330.6 ps, against core_clk 60.5 ps (FF 39.9 ps)
   fwd_clk  SS 191.7 to 207.4 ps, capture skew 5.1 to 10.5 ps in each lane
   port registers from their mean: core_clk 10.9 ps at SS, cfg_clk 2.3 ps, fwd_clk 6.4 ps
   lane capture, worst: SS 97.9 ps setup, 101.3 ps hold; FF 154.3 ps setup, 135.4 ps hold
   Gray-bus spread: at most 63.6 ps (SS), 30.9 ps (FF)
   clock-pin slew at TT: registers 35.5 ps, macro pins 23.3 ps
   shift endpoints: equal on each side at SS and FF, in every class
   scan_en tree: SS 347.3 to 909.6 ps, setup +198.1 ps, hold +191.8 ps; FF hold +105.7 ps
   scan shift simulation: 16 chains, longest 918, every chain passes shift and capture
   hold cells: 1528, 110.09 um2; in series with another: 1037; every one classified
   model check: within 1.7 ps at every pin but axil_awaddr[11], 9.2 ps below at FF hold

Against release 2.1 (run signoff-26), functional setup, shift hold at FF,
the ``core_clk`` insertion, skew and port register spread, the hold cells and
the drop on VDD improve. The cell area, cell count and power grow with the
mends' registers, and functional hold at FF, shift setup and hold at SS, the
lane window at SS, the capture skew, the Gray-bus spread, the ``cfg_clk``
balance, the ``scan_en`` tree, the slew, the capacitance and the read enables
are thinner; the release notes list each with its cause. Every target and
limit is met.

Not checked in this run: test patterns for the chains (none are generated),
and the arrival hold, which no bench run reaches; the mutant check keeps its
one survivor there.
