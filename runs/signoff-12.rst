signoff-12: whole sign-off of the resized design from a clean checkout
======================================================================

A clean clone of commit 54bce24, with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_ARGS=--record``: synthesis to GDS with the
ECO stage, the views, the project's own checks on the routed layout, the
hand-off, the sign-off command and the read-back of the hand-off. The layout
came out the same as build r18's, figure for figure, and the committed views
matched it.

.. code-block:: text

   PASS  rebuilt placement size structure design grid bench crossings equiv
         coverage macros parasitics electrical corners slack lvs routing rtl
         gatesim power clocks exceptions constrained sdc drc mutants ir goals
   N/A   lock (the clone has no locked copy beside it), frozen, antenna,
         levels, faults, record (written, not compared)
   SIGNOFF PASS fhc_slice: 28 passed

   figures: setup_slack_ns=0.006756 hold_slack_ns=0.00784
            die_area_um2=61314 core_area_um2=59180 cell_area_um2=8373.1
            power_mw=96.278 synth_cells=35304 placed_cells=48310

   READBACK PASS: every slack within 1 ps of the sign-off's

``make signoff`` exited with one failure, the project's own clock report:
the plan's balance of ``cfg_clk`` against ``core_clk`` at SS, 105.0 ps against
80 ps (66.4 ps at FF passes), which stands in ``signoff/pending`` with its
three attempts (run record cts-1). Every other own check passed: the scan
shift simulation of 16 chains, the four-state checks of the RTL and the
routed netlist, the clock report's other items, the Gray-bus spread, the
lane margins and the clock slew script.

Margins under 10 ps on paths that the top level sees:

* Setup at SS, 6.8 ps, on the Gray bus of lane 1's read pointer against its
  220 ps bound. The bound is the plan's, set tighter than the 300 ps spread
  target so that the spread stays within it with launch skew; the measured
  spread is at most 59.7 ps.
* Hold at FF in scan shift, 7.8 ps. Shift hold is repaired with a 10 ps aim,
  and sign-off's extraction moves the fast corner by a few picoseconds.
* The project's check of the ``cfg_clk`` port registers, 29.6 ps from their
  mean against 30 ps (the sign-off's own limit is 90 ps at this period): one
  AXI4-Lite read data register stands 90 um from the AXI4-Lite pins behind a
  heavily loaded branch of the ``cfg_clk`` tree. It is listed in the release
  notes (Release 1.0).

The mutant survivor of the queue's slot mark (slot 88) is listed in the
verification plan. Not run: test pattern generation for the chains, which
the project does not do.
