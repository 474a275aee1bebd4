Run signoff-16: release 1.3.1 from a clean checkout
===================================================

A clean checkout of commit 00b5831, with ``build/`` empty: ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` (62 minutes, exit status 0). It rebuilt
release 1.1's routed layout, ran eco1 on it and the revised eco2 on the eco1
layout, ran every own check on the three layouts, the bench's twelve runs in
the four-state simulator and the macro clock activity runs on the
twice-patched RTL and the eco2 netlist, and the sign-off command on all three
configurations.

::

   SIGNOFF PASS fhc_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   READBACK PASS: every slack within 1 ps of the sign-off's
   SIGNOFF PASS fhc_slice_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   READBACK PASS: every slack within 1 ps of the sign-off's
   SIGNOFF PASS fhc_slice_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record
   READBACK PASS: every slack within 1 ps of the sign-off's

The eco2 layout came out as in the working build (run eco2-7): 11 and 1
setup buffers in the two repair rounds, no hold buffer, and the same slacks
to 0.1 ps. The first attempt at this run, from commit 8340b11, was stopped
after twelve minutes: inside the eco1 build, the rule that fetches release
1.2's parasitics for eco2 took the place of the extract rule and called
itself. Commit 00b5831 keeps that rule out of the eco1 build.

Own checks
----------

Every own check passed on the three layouts: the shift simulation of all 16
chains, the four-state checks of the RTL and of each layout netlist, the
bench's twelve runs in four states, clock-pin slew with the macro pins at SS,
TT and FF in both modes, the Gray-bus spread, the lane margins, the floorplan
and scan check, the macro clock arrival check of the other 14 pins, and the
macro clock activity check. The clock report counts the macro clock pins and
judges the skew over every sink on the release layout; on the frozen layouts
it prints that figure as a miss. The earliest sink of each frozen layout is
grid bank 5's clock pin, and the corner is added in brackets:

::

   core_clk every sink        6908  latency   182.1 to   316.7 ps  skew  134.6 ps  (release 1.1, SS)
   MISS core_clk skew: 134.6 ps over the limit of 80.0, frozen layout of release 1.1
   core_clk every sink        6908  latency   107.5 to   189.1 ps  skew   81.6 ps  (release 1.1, FF)
   MISS core_clk skew: 81.6 ps over the limit of 80.0, frozen layout of release 1.1
   core_clk every sink        7429  latency   183.6 to   346.8 ps  skew  163.2 ps  (release 1.2, SS)
   MISS core_clk skew: 163.2 ps over the limit of 80.0, frozen layout of release 1.2
   core_clk every sink        7429  latency   108.3 to   201.1 ps  skew   92.7 ps  (release 1.2, FF)
   MISS core_clk skew: 92.7 ps over the limit of 80.0, frozen layout of release 1.2
   core_clk every sink        7429  latency   277.6 to   346.8 ps  skew   69.2 ps  earliest u_grid_memory.g_bank[5].u_sram.u_macro/clk  latest u_section_queue.g_list[5].arrival[8]$_DFF_P_/CLK
   core_clk registers         7414  latency   282.8 to   346.8 ps  skew   64.0 ps
   core_clk macro clock pins    15  latency   277.6 to   325.8 ps  skew   48.1 ps
   PASS core_clk skew: 69.2 ps within 80.0
   pin u_grid_memory.g_bank[5].u_sram.u_macro/clk arrival 277.6 ps slew 38.8 ps was 183.6 ps shift +94.0 ps, moved by design
   PASS macro clock arrival: 14 pins, largest shift +8.6 ps within 10 ps, 1 moved by design
   ACTIVITY PASS: 15 macro clock pins, every edge in an access cycle and none elsewhere

The clock report reads the router's own extraction. On the sign-off's
parasitics the same sinks span 278.4 to 344.8 ps at SS (66.4 ps) and 157.5
to 200.2 ps at FF (42.7 ps), so the own figure errs 2 to 3 ps on the side of
more skew.

The other figures of the own checks on the eco2 layout, from the reports in
``build/eco2/measure``, ``build/eco2/macro_arrival`` and
``build/eco2/measure/scan``, with the sign-off's electrical item and the
bench's workload log (``build/eco2/signoff``):

::

   clock_report_func_ss.txt
   cfg_clk  registers          316  latency   329.2 to   333.3 ps  skew    4.2 ps
   fwd_clk  registers         5112  latency   193.7 to   214.7 ps  skew   20.9 ps
   PASS cfg_clk against core_clk: 64.0 ps within 80.0
   PASS lane 2 capture skew: 7.5 ps within 80.0
   PASS lane 3 capture skew: 15.0 ps within 80.0
   PASS core_clk port registers: 16.3 ps from the mean within 30.0
   utilization 61.0% of the core, 51372 standard cells, 0 SLVT
   clock_report_func_ff.txt
   core_clk every sink        7429  latency   157.0 to   201.1 ps  skew   44.1 ps
   core_clk registers         7414  latency   161.5 to   201.1 ps  skew   39.6 ps
   cfg_clk  registers          316  latency   195.3 to   200.3 ps  skew    5.0 ps
   PASS cfg_clk against core_clk: 39.6 ps within 80.0
   clock_slew_func_tt.txt (the same in shift)
   worst register clock pin   52.0 ps  u_section_queue.g_list[5].arrival[11]$_DFF_P_/CLK
   worst gate     clock pin   67.3 ps  u_section_queue.g_list[6].u_list_gate.u_icg_clone_4/CLK
   worst macro    clock pin   27.7 ps  u_grid_memory.g_bank[5].u_sram.u_macro/clk
   PASS clock-pin slew: worst 52.0 ps within 60.0 ps
   gray_spread_func_ss.txt, gray_spread_func_ff.txt
   PASS lane 1 write_gray spread: 69.8 ps within 300.0
   PASS lane 1 write_gray spread: 31.8 ps within 300.0
   lane_margin_func_ss.txt, lane_margin_func_ff.txt
   worst setup margin 65.2 ps, worst hold margin 103.0 ps
   worst setup margin 130.6 ps, worst hold margin 135.6 ps
   macro_arrival/after_ss.txt, after_ff.txt (14 pins, least and largest shift)
   pin u_egress_fifo.g_macro[1].u_sram.u_macro/clk arrival 309.7 ps slew 37.2 ps was 315.1 ps shift -5.4 ps
   PASS macro clock arrival: 14 pins, largest shift +8.6 ps within 10 ps, 1 moved by design
   pin u_egress_fifo.g_macro[1].u_sram.u_macro/clk arrival 186.1 ps slew 20.7 ps was 188.5 ps shift -2.4 ps
   PASS macro clock arrival: 14 pins, largest shift +6.3 ps within 10 ps, 1 moved by design
   measure/scan/chains.log
   RESULT PASS 16 chains, longest 843
   report.json: electrical slew/func/SS, capacitance/func/FF, and figures
   0 pins over; worst rebuffer6/A 0.2691 ns (at most 0.32)
   0 pins over; worst _59313_/Y 5.35 fF (at most 23.04)
   "die_width_um": 276.264, "die_height_um": 221.94, "core_width_um": 271.944, "core_height_um": 217.62
   "router_violations": 0, "wire_length_M8_um": 0.0, "wire_length_M9_um": 0.0
   "bench_td_samples_per_kcycle": 888.0, "bench_prb_per_kcycle": 166.0, "bench_sections_per_symbol": 2184.0
   bench, run.test=workload.log (carriers 0 and 7)
   td carrier 0: 1 lock episodes, first sample of each basic frame from pin to fft_td_* in 35913 to 35914 ps
   td carrier 7: 1 lock episodes, first sample of each basic frame from pin to fft_td_* in 38987 to 38988 ps

The ``cfg_clk`` check takes the span of the two clocks' registers together,
so it also counts the ``core_clk`` register skew (64.0 ps at SS), and the
figure is never below the largest distance of a ``cfg_clk`` register from a
``core_clk`` register (50.5 ps at SS). The gate clock pin of 67.3 ps belongs to
a copy of an eco1 clock gate, which the check holds to the library's limit
only. The chains hold 842 or 843 ``fwd_clk``, 314 ``cfg_clk`` and 822 to 825
``core_clk`` registers. In the workload run every carrier's latency from
the pin to ``fft_td_*`` moves by at most 1 ps over the run.

Before and after
----------------

.. list-table:: Sign-off figures of the eco2 layout, release 1.3 (signoff-15) and release 1.3.1 (this run)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.3.1
   * - verdict
     - SIGNOFF OPEN, goal nets_rerouted
     - SIGNOFF PASS
   * - setup func SS / FF
     - +7.2 / +114.2 ps
     - +7.1 / +114.2 ps
   * - hold func SS / FF
     - +36.8 / +9.0 ps
     - +32.4 / +6.8 ps
   * - shift setup SS, hold SS / FF
     - +161.5, +9.7 / +9.0 ps
     - +161.7, +9.7 / +6.8 ps
   * - register files' read enables at their gates, setup SS
     - +30.8, +35.1 ps
     - +10.9, +13.1 ps
   * - grid bank 5's clock pin, SS / FF
     - 212.7 / 125.2 ps
     - 278.4 / 157.5 ps
   * - hold into bank 5 at FF, func and shift
     - +45.4 ps
     - +13.2 ps
   * - setup out of bank 5 at SS; hold out of it at FF
     - +293.4; +181.3 ps
     - +227.8; +207.6 ps
   * - bank 5's enable at its gate, setup SS / hold FF
     - +104.9 / +199.5 ps
     - +145.2 / +171.8 ps
   * - ``core_clk`` skew over every sink, own check SS / FF
     - 135.2 / 76.5 ps
     - 69.2 / 44.1 ps
   * - ``core_clk`` insertion; trunk net's wire
     - 346.8 ps; 90.9 um
     - 346.8 ps; 90.9 um, the same four pins
   * - cells added, removed, moved, resized
     - 58, 14, 0, 0
     - 29, 14, 0, 0
   * - nets rerouted
     - 433 (bound 400)
     - 218
   * - power, workload run
     - 55.01 mW
     - 55.01 mW
   * - static drop VDD / VSS
     - 0.44% / 0.50%
     - 0.44% / 0.50%
   * - clock-pin slew at TT, sign-off
     - 50.2 ps
     - 50.2 ps
   * - placed cells; utilization
     - 51,401; 61.0%
     - 51,372; 61.0%
   * - equivalence; coverage; mutants
     - 6 of 6; 99.7%, 98.9%; 30 of 30, 20 of 20
     - the same

Every path into and out of grid bank 5, worst over its 258 timed inputs and
its outputs, and its enable at the gate, on this run's sign-off layout and
parasitics read by the open timer with the sign-off's libraries (ps):

.. list-table::
   :header-rows: 1

   * - reading
     - func SS, 1.3 / 1.3.1
     - func FF, 1.3 / 1.3.1
     - shift SS, 1.3 / 1.3.1
     - shift FF, 1.3 / 1.3.1
   * - clock pin arrival
     - 212.7 / 278.4
     - 125.2 / 157.5
     - 427.7 / 493.3
     - 259.1 / 291.3
   * - setup into bank 5
     - +176.1 / +228.7
     - +339.2 / +365.5
     - +4233.8 / +4286.5
     - +4397.0 / +4423.3
   * - hold into bank 5
     - +143.8 / +78.3
     - +45.4 / +13.2
     - +143.8 / +78.3
     - +45.4 / +13.2
   * - setup out of bank 5
     - +293.4 / +227.8
     - +444.3 / +412.1
     - +4351.2 / +4285.6
     - +4502.1 / +4469.9
   * - hold out of bank 5
     - +174.1 / +226.3
     - +181.3 / +207.6
     - +174.1 / +226.3
     - +181.3 / +207.6
   * - enable at the gate, setup
     - +104.9 / +145.2
     - +504.2 / +526.2
     - +4162.7 / +4203.0
     - +4562.0 / +4584.0
   * - enable at the gate, hold
     - +401.1 / +340.3
     - +199.5 / +171.8
     - +401.1 / +340.3
     - +199.5 / +171.8

In shift the macro takes ``scan_clk`` through the same tree, so its hold
figures equal the functional ones. No hold repair was made at bank 5.

The least setup at SS is the lane FIFO Gray bus into its synchronizer
(``g_lane[1].u_lane.u_fifo.write_gray[3]``), as in release 1.2. The least
hold at FF, in both modes, is the scan input of
``u_section_queue.slot_previous[99]`` (run eco2-7). Power by class in the
workload run (``scripts/power_classes.py``): grid macros 0.65 mW, egress
macros 2.24, register files 0.83, clock tree 4.07 (the 15 gates and bank 5's
two buffers included), registers 5.95, logic 2.67, leakage 1.69, and the
specification's macro figures 36.90.

Not run here: the release bars, which run release-5 covers, and CI, which
runs from a fresh clone.
