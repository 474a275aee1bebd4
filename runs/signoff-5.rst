signoff-5: clock trees built for 45 ps of slew
==============================================

The layout was rebuilt from the tree stage with the clock tree builder
aiming at 45 ps of slew (commit 38e6862) and
judged by the whole sign-off, recorded. Every check of the sign-off passed;
the run's verdict was FAIL only because five rows of the pending list no
longer failed, and those rows were then removed.

.. code-block:: text

   PASS  slack        setup/func/SS 0.005525 ns (Gray bus of lane 0, 220 ps
                      bound); hold/shift/FF 0.005308 ns
   PASS  clocks       slew/func/TT 33.692 ps (at most 60); every port
                      register within its bound at every corner
   PASS  electrical   worst slew 0.2869 ns at SS (at most 0.32)
   PASS  ir           drop/VDD 0.93557 %, drop/VSS 0.92729 %
   PASS  drc lvs routing antenna-free, 0 router violations
   PASS  mutants      30 of 30 and 20 of 20; coverage 99.6% of lines and
                      98.7% of branches

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
     - signoff-5
   * - clock-pin slew at TT, worst
     - 71.3 ps
     - 33.7 ps
   * - setup slack, func SS
     - +5.4 ps
     - +5.5 ps
   * - hold slack, func FF / shift FF
     - +9.1 / +9.1 ps
     - +10.1 / +5.3 ps
   * - ``core_clk`` insertion and skew at SS
     - 345.8 ps, 40.4 ps
     - 326.9 ps, 50.1 ps
   * - ``cfg_clk`` insertion at SS
     - 404.1 ps
     - 419.6 ps
   * - ``cfg_clk`` against ``core_clk`` at SS / FF (plan 80 ps)
     - 98.7 ps / passes
     - 142.9 / 90.0 ps
   * - placed cells
     - 46,548
     - 46,154

The tighter slew target made the tree faster at the core_clk registers and
slower behind the cfg_clk divider, so the cfg_clk insertion now stands
0.4 ps inside the specification's 420 ps, and the plan's balance of the two
trees is further off. The balance stays in the pending list. The project's
checks passed otherwise: the scan shift simulation on all 16 chains, the
four-state check of the routed netlist, the Gray-bus spread (at most 81.0 ps
against 300 ps), the lane margins (worst 65.9 ps of setup and 107.1 ps of hold
at SS, 135.0 ps at FF) and the SLVT share (0%).
