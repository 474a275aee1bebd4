signoff-6: whole sign-off from a clean checkout
===============================================

A clean clone of commit d6c7930, with an empty build folder, ran
``make signoff`` at 8 threads: synthesis, the layout to GDS with its ECO
stage, the views, the project's checks on the routed layout, the hand-off
copies and the sign-off command. The layout came out the same as that of
run signoff-5, figure for figure, and the committed views and recorded
figures matched it.

.. code-block:: text

   PASS  rebuilt size placement structure grid design bench crossings equiv
         macros coverage parasitics electrical corners slack lvs power rtl
         gatesim routing mutants ir clocks constrained exceptions sdc drc
         goals record
   N/A   lock (the clone has no locked copy beside it; the working checkout
         passes it), frozen, antenna, levels, faults
   SIGNOFF PASS fhc_slice: 29 passed

   figures: setup_slack_ns=0.005525 hold_slack_ns=0.005308
            die_area_um2=60839 core_area_um2=58714 cell_area_um2=7856.8
            power_mw=94.534 wire_length_um=8.0552e+05

The project's own checks in the same run: the four-state check of the RTL
and of the routed netlist, the scan shift simulation of all 16 chains, the
Gray-bus spread (at most 81.0 ps at SS, 39.2 ps at FF), the lane margins
(worst 65.9 ps of setup and 107.1 ps of hold at SS), the SLVT share (0%), the
clock insertion and skew of each clock and the port registers' spread all
passed. The plan's balance of ``cfg_clk`` against ``core_clk`` failed,
142.9 ps at SS and 90.0 ps at FF against 80 ps, so ``make signoff`` exited
with that failure; the row stands in ``signoff/pending``.
