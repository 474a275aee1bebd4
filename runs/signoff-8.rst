signoff-8: whole sign-off of run signoff-7's flow from a clean checkout
=======================================================================

A clean clone of commit 93732e7, with an empty build folder, ran
``make signoff`` at 8 threads, as run signoff-6 did for the flow before it.
The layout came out the same as that of run signoff-7, figure for figure, and
the committed views and recorded figures matched it.

.. code-block:: text

   PASS  rebuilt size placement structure grid design bench crossings equiv
         macros coverage parasitics electrical corners slack lvs power rtl
         gatesim routing mutants ir clocks constrained exceptions sdc drc
         goals record
   N/A   lock (the clone has no locked copy beside it; the working checkout
         passes it), frozen, antenna, levels, faults
   SIGNOFF PASS fhc_slice: 29 passed

   figures: setup_slack_ns=0.003012 hold_slack_ns=0.006877
            die_area_um2=60839 core_area_um2=58714 cell_area_um2=7879.4
            power_mw=94.594 wire_length_um=8.2199e+05

The project's own checks in the same run passed, but the plan's balance of
``cfg_clk`` against ``core_clk`` at SS (96.5 ps against 80 ps; 59.8 ps at
FF passes), so ``make signoff`` exited with that failure; the row stands in
``signoff/pending``. The bad inputs of the project's checks were run again on
this layout's placement (``make measure_catches``), and each check rejected
its bad input.
