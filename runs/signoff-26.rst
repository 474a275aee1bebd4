signoff-26: release 2.1 from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
f9b437a in an empty build folder, at 8 threads, and exited 0 in 27 minutes
52 s. It built the one layout from the RTL to GDS, ran every own check on it,
built the hand-off views, ran the sign-off command and timed the hand-off
views alone against it. The layout equals build 17 of run hold-2, DEF for
DEF, and its placement equals release 2.0.1's.

.. code-block:: text

   SIGNOFF PASS fhc_slice: 30 passed; not applicable: frozen, antenna, levels, record
   READBACK PASS: every slack within 1 ps of the sign-off's
   PASS  equiv        6 of 6 items passed
   PASS  gatesim     24 of 24 items passed
   PASS  slack       48 of 48 items passed
   PASS  clocks      16 of 16 items passed
   PASS  electrical  13 of 13 items passed
   PASS  ir           2 of 2 items passed

The recorded figures went into ``runs/signoff.csv`` (commit bb804ee).

.. code-block:: text

   setup  func SS   +6.1 ps   lane 3 read Gray bus bit 0      func FF +111.9 ps
   hold   func SS  +41.6 ps   func FF +11.7 ps (grid bank 4 write data)
   setup  shift SS +189.9 ps  shift FF +295.9 ps
   hold   shift SS  +35.7 ps  shift FF +5.5 ps (lane 1 write Gray bus bit 3)
   cell area 8,533.0 um2   routed cells 48,086   utilization 59.97%
   power 54.9 mW (macros 42.3 mW)   static drop 0.60% VDD (4.21 mV), 0.56% VSS (3.92 mV)
   slew 263.5 ps of 320 ps at SS, capacitance 9.3 fF of 23.04 fF at FF
   register files' read enables at SS: +94.6, +96.0 ps

Own checks on the sign-off extractor's parasitics:

.. code-block:: text

   core_clk every sink  SS 278.0 to 328.6 ps, skew 50.5 ps (macro pins 291.2 to 324.2 ps)
                        FF 164.2 to 203.9 ps, skew 39.7 ps (macro pins 176.1 to 198.9 ps)
   cfg_clk  SS 329.2 to 333.8 ps, against core_clk 55.8 ps (FF 39.7 ps)
   fwd_clk  SS 193.2 to 207.9 ps, capture skew 4.3 to 8.2 ps in each lane
   port registers from their mean: core_clk 19.7 ps at SS, cfg_clk 2.9 ps, fwd_clk 6.7 ps
   lane capture, worst: SS 103.3 ps setup, 104.7 ps hold; FF 156.9 ps setup, 132.5 ps hold
   Gray-bus spread: at most 56.6 ps (SS), 26.8 ps (FF)
   clock-pin slew at TT: registers 33.9 ps, macro pins 23.2 ps
   shift endpoints: 29,417 on each side at SS and FF, equal in every class
   scan_en tree: SS 349.0 to 869.1 ps, setup +247.3 ps, hold +205.3 ps
                 FF 187.8 to 471.8 ps, setup +550.1 ps, hold +106.0 ps
   scan shift simulation: 16 chains, longest 843, every chain passes shift and capture
   hold cells: 1883, 134.27 um2; in series with another: 1132; every one classified

Against release 2.0.1 (run signoff-23), the hold cells fall from 5,900 to
1,883 and the cell area from 8,874.8 to 8,533.0 um2, and the ``core_clk``
insertion, skew and port register spread, functional hold, shift hold at SS,
the Gray-bus spread, the read enables and the power improve. Functional setup
at SS (+6.1 against +10.5 ps) and capture hold at FF (+5.5 against +7.2 ps)
are thinner on the Gray buses, and the lane window at SS keeps 103.3 and
104.7 ps against 109.8 and 116.7 ps; the release notes list these with their
causes. The sign-off's RTL check again rests 6 of 41,542 compare points, the
low bits of the tracker's miss count, on 20,000 random cycles.
