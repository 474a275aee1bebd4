Run signoff-14: clean checkout of commit d1df1c3, releases 1.1 and 1.2
=======================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone with an
empty build folder, 48 minutes. It rebuilt release 1.1's layout from the
frozen RTL and scripts, ran the ECO eco1 on it, ran the project's own checks
on both layouts, then the sign-off command on both configurations, and read
each hand-off back alone. Exit status 0.

::

    SIGNOFF PASS fhc_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    READBACK PASS: every slack within 1 ps of the sign-off's
    SIGNOFF PASS fhc_slice_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    readback func ss setup 7.1479 ps hold 36.8026 ps
    readback func ff setup 114.1812 ps hold 10.0372 ps
    readback shift ss setup 160.1530 ps hold 9.7206 ps
    READBACK PASS: every slack within 1 ps of the sign-off's

The clone has no lock folder beside it, so the lock item is not applicable
there; the lock check passes in the working checkout. Release 1.1's figures
equal those of run signoff-13. Release 1.2 against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func, SS / FF
     - +7.2 / +114.2 ps
     - +7.1 / +114.2 ps
   * - hold, func, SS / FF
     - +36.8 / +10.0 ps
     - +36.8 / +10.0 ps
   * - setup / hold, shift, SS
     - +168.3 / +9.4 ps
     - +160.2 / +9.7 ps
   * - ``core_clk`` at SS (project's clock report)
     - 282.2 to 310.6 ps
     - 282.8 to 346.8 ps
   * - ``cfg_clk`` at SS; against ``core_clk``
     - 327.8 to 332.0 ps; 49.8 ps
     - 329.2 to 333.3 ps; 64.0 ps
   * - ``core_clk`` port registers from their mean
     - 11.6 ps (SS)
     - 19.8 ps (SS)
   * - clock-pin slew at TT
     - 39.2 ps
     - 50.2 ps
   * - placed cells; registers
     - 48,108; 12,322
     - 51,357; 12,843
   * - power; drop VDD / VSS
     - 95.8 mW; 0.78% / 1.00%
     - 96.4 mW; 0.78% / 1.00%
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 3,381, 132, 0, 0; 6,267

The later ``core_clk`` registers are those of the section list, behind the
ECO's own clock gates, which hang on leaves of the tree that feed release
1.1's gates. Not run here: the four-state simulation of the bench runs,
which was run by hand for release 1.1 only.

Own checks' figures
-------------------

Release 1.2's own reports and the sign-off's ``report.json`` (items given as
check/item and text, figures as written there) give the rest of its figures.
Paths are inside the build folder. Release 1.1's own reports in
``build/measure`` are identical to those of run signoff-13.

::

   build/eco1/measure/clock_report_func_ss.txt:
     PASS cfg_clk against core_clk: 64.0 ps within 80.0
     PASS fwd_clk insertion: 214.7 ps within 350.0
     PASS lane 2 capture skew: 7.5 ps within 80.0
     PASS lane 3 capture skew: 15.0 ps within 80.0
     utilization 61.0% of the core, 51357 standard cells, 0 SLVT
   build/eco1/measure/clock_report_func_ff.txt:
     PASS cfg_clk against core_clk: 39.6 ps within 80.0
   build/eco1/measure/gray_spread_func_ss.txt and gray_spread_func_ff.txt:
     PASS lane 1 write_gray spread: 69.8 ps within 300.0
     PASS lane 1 write_gray spread: 31.8 ps within 300.0
   build/eco1/measure/lane_margin_func_ss.txt and lane_margin_func_ff.txt:
     worst setup margin 65.2 ps, worst hold margin 103.0 ps
     worst setup margin 130.6 ps, worst hold margin 135.6 ps
   build/eco1/signoff/report.json:
     electrical/slew/func/SS: 0 pins over; worst rebuffer6/A 0.2691 ns (at most 0.32)
     coverage/lines: 99.739 % (at least 90), 1527 of 1531 covered
     coverage/branches: 98.947 % (at least 90), 564 of 570 covered
     mutants/all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
     mutants/control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
     goals/cells_added: 3381 (at most 3600)
     goals/cells_removed: 132 (at most 200)
     goals/cells_moved: 0 (at most 0)
     goals/nets_rerouted: 6267 (at most 7000)
     "power_mw": 96.37121817868326,
     "macro_power_mw": 83.47297581434252,
     "bench_td_samples_per_kcycle": 888.0,
     "bench_prb_per_kcycle": 166.0,
     "synth_cells": 37494,
   build/eco1/measure/scan/chains.log:
     chain 12 core_clk  822 registers,   0 falling-edge first, output parity 0
     chain 13 core_clk  825 registers,   0 falling-edge first, output parity 1
     RESULT PASS 16 chains, longest 843
   build/eco1/signoff/bench/run.test=registers,arrival_order.log:
     stated rate: 2184 sections released in the symbol, the last 32915 cycles after its start

The clock report's ``cfg_clk`` balance is the spread of the ``core_clk`` and
``cfg_clk`` registers taken together. In release 1.2 the ``cfg_clk``
registers lie inside the ``core_clk`` range at both corners, so the balance
equals the ``core_clk`` register skew, 64.0 ps at SS and 39.6 ps at FF. The
other two lanes' capture skews are 10.1 and 8.5 ps. The sign-off's twelve
bench run items each read BENCH PASS. In the stated-rate case every one of
the symbol's 2,184 sections left within it, the last 32,915 cycles after its
start in a symbol of 39,456 cycles, and the case fails if fewer are released.

The sign-off's macro power, 83.47 of 96.37 mW, is the 13 macros' Liberty
power with their leakage of 1.68 mW, plus the specification's 36.90 mW.
