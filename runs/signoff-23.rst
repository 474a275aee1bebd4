signoff-23: release 2.0.1 from a clean checkout
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
efa06cd in an empty build folder, at 8 threads, and exited 0 in 30 minutes
10 s. It built the one layout from the RTL to GDS, ran every own check on it,
built the hand-off views, ran the sign-off command and timed the hand-off
views alone against it. The layout equals the one of run shift-2's build 3,
DEF for DEF.

.. code-block:: text

   SIGNOFF PASS fhc_slice: 30 passed; not applicable: frozen, antenna, levels, record
   READBACK PASS: every slack within 1 ps of the sign-off's
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir            2 of 2 items passed

The recorded figures went into ``runs/signoff.csv`` (commit 91f7496).

.. code-block:: text

   setup  func SS   +10.5 ps  lane 3 write Gray bus bit 5
                    +30.7 ps  up_tready -> u_egress_fifo.up_tdata[30]
   setup  func FF  +113.7 ps
   hold   func SS   +35.5 ps   func FF +9.6 ps (packetizer buffer, scan input)
   setup  shift SS +185.4 ps   shift FF +295.9 ps
   hold   shift SS  +33.5 ps   shift FF +7.2 ps (lane 1 write Gray bus bit 3)
   hold   shift FF, axil_* and sym_strobe: +27.4 ps; lane inputs: +13.5 ps
   placed cells 52,145   utilization 60.5%   power 55.1 mW (macros 42.3 mW)
   static drop 0.61% VDD (4.25 mV), 0.56% VSS (3.90 mV)
   slew 260 ps of 320 ps at SS, capacitance 9.2 fF of 23.04 fF at FF

Own checks on the sign-off extractor's parasitics:

.. code-block:: text

   core_clk every sink  SS 279.0 to 334.6 ps, skew 55.6 ps (macro pins 292.2 to 326.0 ps)
                        FF 163.5 to 208.2 ps, skew 44.7 ps (macro pins 176.1 to 200.3 ps)
   cfg_clk  SS 330.4 to 334.9 ps, against core_clk 55.9 ps (FF 44.7 ps)
   fwd_clk  SS 192.4 to 206.7 ps, capture skew 4.0 to 7.8 ps in each lane
   port registers from their mean: core_clk 26.9 ps at SS, cfg_clk 2.8 ps, fwd_clk 6.1 ps
   lane capture, worst: SS 109.8 ps setup (lane2_data[5]), 116.7 ps hold (lane0_data[8])
                        FF 153.3 ps setup, 138.6 ps hold
   Gray-bus spread: at most 63.1 ps (SS), 32.3 ps (FF)
   clock-pin slew at TT: registers 34.0 ps, macro pins 23.2 ps
   shift endpoints: 29,417 on each side at SS and FF, equal in every class
   scan_en tree: SS 352.5 to 883.8 ps, setup +232.6 ps, hold +208.3 ps
                 FF 187.8 to 494.6 ps, setup +550.1 ps, hold +107.7 ps
   scan shift simulation: 16 chains, longest 843, every chain passes shift and capture

Against release 2.0 (run signoff-22), setup at SS, hold in shift at SS and
FF, the lane window and the Gray-bus spread at SS have more room, and the
power is the same. Hold at FF in the functional mode is 1.1 ps lower, at a
scan input of the packetizer's buffer, and the ``core_clk`` insertion and
port register spread are 0.9 and 0.5 ps higher, with the same tree on
different routing. The routed layout has 96 more cells: 36 fewer hold
buffers and 194 more rebuffers from the setup repair. The register files'
read enables keep +78.3 and +81.1 ps at SS (release 2.0: +104.4 and
+104.7 ps). The sign-off's RTL check again rests 6 of 41,542 compare points,
the low bits of the tracker's miss count, on 20,000 random cycles.
