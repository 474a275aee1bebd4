signoff-13: whole sign-off of release 1.1 from a clean checkout
===============================================================

A clean clone of commit ce1c76a, with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_ARGS=--record``: synthesis to GDS with the
ECO stage, the views, the project's own checks on the routed layout, the
hand-off, the sign-off command and the read-back of the hand-off. The layout
came out the same as build r26's, figure for figure, and the committed views
matched it. ``make signoff`` exited 0.

.. code-block:: text

   PASS  rebuilt size structure placement grid design crossings equiv
         macros coverage bench parasitics electrical corners slack lvs rtl
         power routing gatesim exceptions constrained clocks sdc mutants
         drc ir goals
   N/A   lock (the clone has no locked copy beside it), frozen, antenna,
         levels, faults, record (written, not compared)
   SIGNOFF PASS fhc_slice: 28 passed

   figures: setup_slack_ns=0.007154 hold_slack_ns=0.009388
            die_area_um2=61314 core_area_um2=59180 cell_area_um2=8324.3
            power_mw=95.815 synth_cells=35304 placed_cells=48108

   READBACK PASS: every slack within 1 ps of the sign-off's

Every own check passed: the scan shift simulation of the 16 chains, the
four-state checks of the RTL and of the routed netlist, the clock report,
the Gray-bus spread, the lane margins and the clock slew script. The plan's
balance of ``cfg_clk`` against ``core_clk``, open in release 1.0 at
105.0 ps, is met:

.. code-block:: text

   core_clk  6893 registers  latency   282.2 to   310.6 ps  skew   28.5 ps
   cfg_clk    316 registers  latency   327.8 to   332.0 ps  skew    4.2 ps
   PASS cfg_clk against core_clk: 49.8 ps within 80.0       (SS; 38.3 ps at FF)
   PASS cfg_clk port registers: 1.6 ps from the mean within 30.0   (2.4 ps at FF)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-12)
     - release 1.1 (signoff-13)
   * - setup, func, SS / FF
     - +6.8 / +112.9 ps
     - +7.2 / +114.2 ps
   * - hold, func, SS / FF
     - +35.8 / +10.2 ps
     - +36.8 / +10.0 ps
   * - setup SS, hold SS and FF, shift
     - +153.8, not recorded, +7.8 ps
     - +168.3, +9.4, +10.0 ps
   * - ``cfg_clk`` against ``core_clk``, SS / FF
     - 105.0 / 66.4 ps
     - 49.8 / 38.3 ps
   * - ``cfg_clk`` port registers from their mean, SS
     - 29.6 ps
     - 1.6 ps
   * - worst lane setup / hold margin, SS
     - 72.0 / 99.7 ps
     - 64.9 / 103.0 ps
   * - Gray-bus spread, SS / FF
     - 59.7 / 25.1 ps
     - 69.8 / 31.8 ps
   * - static drop VDD / VSS
     - 0.78 / 1.00%
     - 0.78 / 1.00%
   * - power
     - 96.3 mW
     - 95.8 mW
   * - placed cells
     - 48,310
     - 48,108
   * - mutants
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

Margins under 10 ps:

* Setup at SS, 7.2 ps, on the Gray bus of lane 1's write pointer against its
  220 ps bound. The bus carries the hold buffers that scan shift needs at FF
  for the OCV of two clock trees that part at the ``scan_clk`` pin, and about
  110 ps of the bound go to them at SS (run record cts-2). The measured
  spread is at most 69.8 ps of 300.
* Hold at SS in scan shift, 9.4 ps, on the Gray bus of lane 0's read pointer,
  for the same reason seen from the other side.
* Hold at FF, 10.0 ps in both modes, on lane 3's read pointer synchronizer.
  Shift hold is repaired with a 10 ps aim.

The sign-off's rtl item passed with a note: 6 of 39,964 compare points,
the low bits of the tracker's miss count, rest on 20,000 random cycles
rather than a proof. Not run: test pattern generation for the chains, which
the project does not do.

Own checks' figures
-------------------

The rest of release 1.1's figures come from its own reports and from the
sign-off's ``report.json`` (items given as check/item and text, figures as
written there). Paths are inside the build folder.

::

   build/measure/clock_report_func_ss.txt:
     core_clk    13 macro clock pins  latency   182.1 to   316.7 ps
     PASS fwd_clk insertion: 214.7 ps within 350.0
     PASS lane 2 capture skew: 7.5 ps within 80.0
     PASS lane 3 capture skew: 15.0 ps within 80.0
     PASS core_clk port registers: 11.6 ps from the mean within 30.0
     utilization 60.2% of the core, 48108 standard cells, 0 SLVT
   build/measure/clock_report_func_ff.txt:
     PASS core_clk port registers: 11.8 ps from the mean within 30.0
   build/measure/lane_margin_func_ff.txt:
     worst setup margin 130.6 ps, worst hold margin 135.6 ps
   build/signoff/report.json:
     clocks/slew/func/TT: 39.235 ps (at most 60), u_grid_memory.read_data[191]$_DFF_P_/CLK; 0 of 12322 pins over
     electrical/slew/func/SS: 0 pins over; worst rebuffer6/A 0.263 ns (at most 0.32)
     coverage/lines: 99.713 % (at least 90), 1388 of 1392 covered
     coverage/branches: 98.861 % (at least 90), 521 of 527 covered
     mutants/all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
     mutants/control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
     antenna: the kit has no antenna rules
     "die_width_um": 276.264,
     "die_height_um": 221.94,
     "core_width_um": 271.944,
     "core_height_um": 217.62,
     "power_mw": 95.81538020310981,
     "macro_power_mw": 83.4719089843333,
     "bench_td_samples_per_kcycle": 888.0,
     "bench_prb_per_kcycle": 166.0,
   build/measure/scan/chains.log:
     chain  7 core_clk  765 registers,   0 falling-edge first, output parity 1
     chain  8 core_clk  766 registers,   0 falling-edge first, output parity 0
     RESULT PASS 16 chains, longest 843

The other two lanes' capture skews are 10.1 and 8.5 ps. Of the port register
groups of every clock at SS and FF, ``core_clk`` at FF is the worst, 11.8 ps.
The 13 macro clock pins span 182.1 to 316.7 ps, so the skew over every
``core_clk`` sink is 134.6 ps, and the earliest pin is 100.1 ps before the
earliest register (282.2 ps). The report does not name the pins. The
sign-off's twelve bench run items each read BENCH PASS. The antenna item is
not applicable, because the kit has no antenna rules.

The sign-off's macro power is the 13 macros' Liberty power, 46.57 mW by
``power/instances.tsv`` with their leakage of 1.68 mW, plus the
specification's 36.90 mW. Nearly all of the design's 1.69 mW of leakage is
the macros'.
