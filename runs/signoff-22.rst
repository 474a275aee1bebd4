signoff-22: release 2.0 from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
9ea1c5a in an empty build folder, at 8 threads, and exited 0 in 28 minutes
32 s. It built the one layout from the RTL to GDS, ran every own check on it,
built the hand-off views, ran the sign-off command and timed the hand-off
views alone against it.

.. code-block:: text

   SIGNOFF PASS fhc_slice: 30 passed; not applicable: frozen, antenna, levels, record
   READBACK PASS: every slack within 1 ps of the sign-off's
   PASS  rebuilt      16 of 16 items passed
   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing       5 of 5 items passed
   PASS  ir            2 of 2 items passed

The views built from the layout equal the committed ones. The recorded
figures went into ``runs/signoff.csv`` (commit 180ef12).

.. code-block:: text

   setup  func SS    +7.3 ps  lane 3 write Gray bus bit 5 (lane 1 bit 3: +7.4 ps)
                    +31.3 ps  up_tready -> u_egress_fifo.up_tdata[42]
   setup  func FF  +114.0 ps
   hold   func SS   +31.9 ps   func FF +10.7 ps (lane 1 FIFO word, scan input)
   setup  shift SS +190.1 ps   shift FF +296.7 ps
   hold   shift SS  +26.7 ps   shift FF +4.0 ps (lane 1 write Gray bus bit 3)
   placed cells 52,049   utilization 60.6%   power 55.1 mW (macros 42.3 mW)
   static drop 0.61% VDD (4.24 mV), 0.55% VSS (3.86 mV)
   slew 276 ps of 320 ps at SS, capacitance 9.3 fF of 23.04 fF at FF

Own checks on the sign-off extractor's parasitics:

.. code-block:: text

   core_clk every sink  SS 276.9 to 333.7 ps, skew 56.8 ps (macro pins 291.3 to 325.4 ps)
                        FF 164.1 to 207.4 ps, skew 43.4 ps (macro pins 176.1 to 200.0 ps)
   cfg_clk  SS 329.3 to 334.4 ps, against core_clk 57.5 ps (FF 43.4 ps)
   fwd_clk  SS 192.4 to 206.9 ps, capture skew 4.6 to 7.9 ps in each lane
   port registers from their mean: core_clk 26.4 ps at SS, cfg_clk 2.8 ps, fwd_clk 6.1 ps
   lane capture, worst: SS 99.4 ps setup (lane0_data[10]), 115.8 ps hold (lane2_data[4])
                        FF 153.2 ps setup, 138.5 ps hold
   Gray-bus spread: at most 70.9 ps (SS), 30.0 ps (FF)
   clock-pin slew at TT: registers 33.6 ps, macro pins 23.2 ps
   scan shift simulation: 16 chains, longest 843, every chain passes shift and capture

Against release 1.3.1 (run signoff-16), the up_tready paths, the lane
capture window, the register files' read enables and ``core_clk``'s
insertion and skew have more room. Hold at FF is thinner: +4.0 ps in shift,
where release 1.3.1 kept +6.8 ps, on a Gray bus bit whose bound and shift
hold leave 11.4 ps in all. The ``core_clk`` port registers lie 26.4 ps from
their mean against 30 ps (release 1.3.1: 16.3 ps), because the tree's skew
grew from 35 ps at the tree stage (run cts-4) to 56.8 ps under the grid of
run route-7.
