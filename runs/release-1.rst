release-1: release bars of release 1.0
======================================

In the clean clone of commit 54bce24 in which ``make signoff`` had just run
(run signoff-12), ``signoff run signoff/fhc_slice.toml --release`` judged
the same build folder with the release bars, in a folder of its own.

.. code-block:: text

   PASS  rebuilt size placement structure grid bench design crossings equiv
         macros coverage electrical parasitics corners slack lvs gatesim
         power rtl routing drc ir mutants exceptions constrained clocks sdc
         goals record
   N/A   lock (the clone has no locked copy beside it), frozen, antenna,
         levels, faults
   SIGNOFF PASS fhc_slice: 29 passed

   figures: setup_slack_ns=0.006756 hold_slack_ns=0.00784
            die_area_um2=61314 core_area_um2=59180 power_mw=96.278

The record check compared the figures with ``runs/signoff.csv`` as run
signoff-12 had written it, and every one was within 2%. The lock check
cannot run in a clone without the locked copy beside it; in the working
checkout it passes (run signoff-11).

The release bars do not judge the project's own checks. Of those, the plan's
balance of ``cfg_clk`` against ``core_clk`` stays open (105.0 ps at SS against
80 ps), as ``signoff/pending`` says.
