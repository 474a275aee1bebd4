Run signoff-15: release 1.3 from a clean checkout
=================================================

A clean checkout of commit 19e15e8, with ``build/`` empty: ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` (55 minutes). It rebuilt release 1.1's
routed layout, ran eco1 on it and eco2 on the eco1 layout, ran every own
check on the three layouts and the bench's twelve runs in the four-state
simulator on the twice-patched RTL, and the sign-off command on releases 1.1
and 1.2.

::

   SIGNOFF PASS fhc_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS fhc_slice_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   FAIL macro clock arrival: u_grid_memory.g_bank[5].u_sram.u_macro/clk moved +28.0 ps, more than 10 ps
   FAIL macro clock arrival: u_grid_memory.g_bank[5].u_sram.u_macro/clk moved +16.3 ps, more than 10 ps
   make[1]: *** [flow/eco2.mk:82: eco2_checks] Error 1

Both hand-offs of releases 1.1 and 1.2 read back within 1 ps. Every other own
check of the eco2 layout passed: the shift simulation of all 16 chains, the
four-state checks of the twice-patched RTL and of the eco2 netlist, the twelve
bench runs in four states, the clock report, clock-pin slew with the macro
pins at SS, TT and FF in both modes, the Gray-bus spread, the lane margins and
the floorplan and scan check. The eco2 sign-off did not run, because its rule
depended on the eco2 checks.

``make signoff`` ran at 19e15e8. Commit 86ef647 makes the eco2 sign-off
depend on the layout instead, and the same checkout was then pulled to it.
Among the flow files the pull changed only ``flow/eco2.mk`` (``git diff --stat
19e15e8 86ef647``), so ``make eco2_signoff SIGNOFF_ARGS=--record`` at 86ef647
rebuilt nothing but the patch file. Release 1.3's layout is therefore the one
that ``make signoff`` built at 19e15e8. The eco2 sign-off gave:

::

   PASS  equiv        6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  frozen       4 of 4 items passed
   PASS  power        5 of 5 items passed
   SIGNOFF OPEN fhc_slice_eco2 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, levels, faults, record
   readback func ss setup 7.1542 ps hold 36.8340 ps
   readback func ff setup 114.1831 ps hold 9.0494 ps
   readback shift ss setup 161.4642 ps hold 9.6528 ps
   readback shift ff setup 268.0707 ps hold 9.0494 ps
   READBACK PASS: every slack within 1 ps of the sign-off's

The eco2 hand-off read back alone agrees with the sign-off to 0.001 ps in both
modes at SS and FF.

The open goal is ``nets_rerouted``, 433 against the ECO's bound of 400 (run
eco2-6). The macro clock arrival at grid bank 5 (runs eco2-3 to eco2-5) is the
other item on the pending list.

Before and after
----------------

.. list-table:: Sign-off figures, release 1.2 and release 1.3 of this run
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup func SS / FF
     - +7.1 / +114.2 ps
     - +7.2 / +114.2 ps
   * - hold func SS / FF
     - +36.8 / +10.0 ps
     - +36.8 / +9.0 ps
   * - shift setup SS, hold SS / FF
     - +160.2, +9.7 / +10.0 ps
     - +161.5, +9.7 / +9.0 ps
   * - power, workload run
     - 96.4 mW
     - 55.0 mW
   * - static drop VDD / VSS
     - 0.78% / 1.00%
     - 0.44% / 0.50%
   * - clock-pin slew at TT (registers)
     - 50.2 ps
     - 50.2 ps
   * - cells added, removed, moved; nets rerouted
     - 3,381, 132, 0; 6,267 (against release 1.1)
     - 58, 14, 0; 433
   * - placed cells, synthesized cells
     - 51,357, 37,494
     - 51,401, 37,428

The FF hold minimum moved from a Gray-bus synchronizer (+10.0 ps) to a scan
path in the C-plane parser (+9.0 ps), whose wires the ECO's routing moved.

Paths into and out of every macro, and every gate's enable, timed in a
session of their own on the sign-off's parasitics of each layout (worst
setup at SS, worst hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - macro
     - into, SS 1.2 / 1.3
     - into, FF 1.2 / 1.3
     - out, SS 1.2 / 1.3
     - out, FF 1.2 / 1.3
     - enable at gate SS / FF
   * - grid banks 0 to 8
     - +121.6 to +250.5 / +111.3 to +247.0
     - +25.2 to +61.6 / +24.0 to +45.4
     - +107.5 to +321.4 / +110.4 to +293.4
     - +168.1 to +239.7 / +181.3 to +237.6
     - +31.8 to +171.2 / +135.7 to +199.5
   * - bank 5 (its clock 28 ps later)
     - +156.2 / +176.1
     - +61.6 / +45.4
     - +321.4 / +293.4
     - +168.1 / +181.3
     - +104.9 / +199.5
   * - egress 0, 1
     - +215.7, +298.0 / +205.0, +286.2
     - +25.5, +23.6 / +27.0, +25.9
     - +481.9, +473.5 / +486.1, +478.9
     - +192.5, +207.5 / +188.7, +204.6
     - +129.7, +205.8 / +124.7, +122.8
   * - register files high, low
     - +58.9, +57.6 / +46.6, +40.2
     - +20.9, +18.9 / +15.7, +21.7
     - +543.5, +483.0 / +535.1, +483.1
     - +177.0, +183.2 / +178.8, +182.3
     - read +35.1, +30.8; write +482.9, +410.1 / +112.6 to +138.5

The grid's read path through the bank mux into the read register is the
worst path out of the grid in both releases (bank 7, +107.5 ps before and
+110.4 ps after). The register files' read enables are the tightest enables
at their gates, +30.8 and +35.1 ps on the sign-off's parasitics against +0.9
and +6.7 ps on the router's extraction in the ECO session.

Own checks' figures
-------------------

The figures of release 1.3 come from its own reports, from the macro clock
arrival check, and from the eco2 sign-off's ``report.json`` (items given as
check/item and text), with the macro pin slew of release 1.2 beside them.
Paths are inside the build folder.

::

   build/eco2/measure/clock_report_func_ss.txt:
     core_clk  7414 registers  latency   282.8 to   346.8 ps  skew   64.0 ps
     core_clk    13 macro clock pins  latency   211.6 to   325.9 ps
     cfg_clk    316 registers  latency   329.2 to   333.3 ps  skew    4.2 ps
     PASS cfg_clk against core_clk: 64.0 ps within 80.0
     PASS fwd_clk insertion: 214.7 ps within 350.0
     PASS lane 2 capture skew: 7.5 ps within 80.0
     PASS lane 3 capture skew: 15.0 ps within 80.0
     PASS core_clk port registers: 16.3 ps from the mean within 30.0
     utilization 61.0% of the core, 51401 standard cells, 0 SLVT
   build/eco2/measure/clock_report_func_ff.txt:
     PASS cfg_clk against core_clk: 39.6 ps within 80.0
   build/eco2/measure/clock_slew_func_tt.txt:
     worst register clock pin   52.0 ps  u_section_queue.g_list[5].arrival[11]$_DFF_P_/CLK
     worst gate     clock pin   67.3 ps  u_section_queue.g_list[6].u_list_gate.u_icg_clone_4/CLK
     worst macro    clock pin   27.2 ps  u_grid_memory.g_bank[5].u_sram.u_macro/clk
   build/eco1/measure/clock_slew_func_tt.txt (release 1.2):
     worst macro    clock pin   31.3 ps  u_grid_memory.g_bank[8].u_sram.u_macro/clk
   build/eco2/measure/gray_spread_func_ss.txt and gray_spread_func_ff.txt:
     PASS lane 1 write_gray spread: 69.8 ps within 300.0
     PASS lane 1 write_gray spread: 31.8 ps within 300.0
   build/eco2/measure/lane_margin_func_ss.txt and lane_margin_func_ff.txt:
     worst setup margin 65.2 ps, worst hold margin 103.0 ps
     worst setup margin 130.6 ps, worst hold margin 135.6 ps
   build/eco2/macro_arrival/after_ss.txt:
     pin u_egress_fifo.g_macro[1].u_sram.u_macro/clk arrival 309.7 ps slew 37.2 ps was 315.1 ps shift -5.4 ps
     pin u_section_queue.u_record_high.u_macro/wclk arrival 325.7 ps slew 34.0 ps was 317.1 ps shift +8.6 ps
   build/eco2/signoff/report.json:
     electrical/slew/func/SS: 0 pins over; worst rebuffer6/A 0.2691 ns (at most 0.32)
     coverage/lines: 99.739 % (at least 90), 1527 of 1531 covered
     coverage/branches: 98.947 % (at least 90), 564 of 570 covered
     mutants/all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
     mutants/control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The clock report's ``cfg_clk`` balance is the spread of the ``core_clk`` and
``cfg_clk`` registers taken together. The ``cfg_clk`` registers lie inside
the ``core_clk`` range at both corners, so the balance equals the ``core_clk``
register skew. The other two lanes' capture skews are 10.1 and 8.5 ps. Bank
5's pin, at 211.6 ps, is the earliest ``core_clk`` sink, 71.2 ps before the
earliest register. The other 14 macro clock pins moved -5.4 to +8.6 ps against
release 1.2 at SS, and -2.4 to +6.3 ps at FF (``after_ff.txt``). The eco1 clock
gate copies of the section list give the worst gate clock pin slew, 67.3 ps,
which only the library's limit applies to. The sign-off's twelve bench run
items each read BENCH PASS, and so does each of the twelve four-state runs'
logs in ``build/eco2/bench_four_state/``.

Power by class
--------------

From the sign-off's ``power/instances.tsv`` of each release, by
``scripts/power_classes.py`` (mW, workload run at TT; the specification's
macro figures are added as the sign-off adds them):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2
     - release 1.3
   * - grid macros (9)
     - 26.97
     - 0.65
   * - egress macros (2)
     - 6.02
     - 2.24
   * - register file macros (2)
     - 11.90
     - 0.83
   * - clock tree (buffers and clock gates, the 15 new gates included)
     - 4.25
     - 4.08
   * - registers
     - 5.96
     - 5.95
   * - logic
     - 2.67
     - 2.67
   * - leakage of every cell, the macros' 1.68 included
     - 1.69
     - 1.69
   * - the specification's macro figures
     - 36.90
     - 36.90
   * - total
     - 96.37
     - 55.01

The sign-off's own macro figure (``macro_power_mw`` in ``report.json``) is
83.47 mW in release 1.2 and 42.30 mW in release 1.3, the sum of the three
macro classes, the macros' leakage and the specification's figures. The saving
of 41.4 mW matches the specification's derivation of 41.1 mW from the enables'
duty. The duties in release 1.3's workload run: grid banks 0 to 7 0.0229 to
0.0232, bank 8 0, egress macros 0.368, register file read gates 0.137, write
gates 0.0016.
