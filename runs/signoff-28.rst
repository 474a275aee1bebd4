signoff-28: release 2.2.1 from a clean checkout
===============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of
commit e6372d3 in an empty build folder and exited 0 in 41 minutes 37 s. The
commit holds the functional constraints that give the late capture
registers the specification's 10 ps hold uncertainty, and the views
committed from a build of commit 2799502 (run uncertainty-1). The layout
built here equals that build view for view, the functional constraint files
included (the sign-off's rebuilt item).

.. code-block:: text

   SIGNOFF PASS fhc_slice: 30 passed; not applicable: frozen, antenna, levels, record
   READBACK PASS: every slack within 1 ps of the sign-off's
   MODEL CHECK PASS: every pin from 10 ps below to 3 ps above the block's own slack
   PASS  rebuilt     17 of 17 items passed, 2 s
   PASS  sdc         22 of 22 items passed, 817 s
   PASS  slack       48 of 48 items passed, 262 s
   PASS  rtl          7 of 7 items passed, 1156 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The 16 figures that the run wrote to ``runs/signoff.csv`` equal those of run
signoff-27 digit for digit (setup +9.0 ps at SS, hold +8.8 ps at FF, cell
area 9,122.82 um2, power 55.24 mW, 40,988 cells at synthesis), so the file
did not change. The own checks gave release 2.2's figures again:

.. code-block:: text

   core_clk every sink  SS 265.9 to 307.6 ps, skew 41.7 ps   FF skew 39.7 ps
   cfg_clk  SS 330.6 ps, against core_clk 60.5 ps (FF 39.9 ps)
   fwd_clk  SS 207.4 ps, capture skew 5.1 to 10.5 ps; port registers 10.9 / 2.3 / 6.4 ps
   lane capture, worst: SS 97.9 ps setup, 101.3 ps hold; FF 154.3 ps setup, 135.4 ps hold
   Gray-bus spread: at most 63.6 ps (SS), 30.9 ps (FF)
   clock-pin slew at TT: registers 35.5 ps
   scan_en: setup +198.1 ps, hold +191.8 ps at SS; hold +105.7 ps at FF
   scan shift simulation: 16 chains, longest 918; hold cells: every one of 1528 classified
   model check: largest difference -9.164 ps at axil_awaddr[11] (FF hold), 1.673 ps at axil_wready (SS setup)

The constraint moves hold only at the 72 late capture registers, by 10 ps,
where it keeps 313 ps or more (run uncertainty-1), so no sign-off figure
moved. Not checked in this run: test patterns for the chains (none are
generated) and the arrival hold, which no bench run reaches; the mutant check
keeps survivor 26 in the arrival marks.
