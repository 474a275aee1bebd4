release-2: release bars of release 1.1
======================================

In the clean clone of commit ce1c76a in which ``make signoff`` had just run
(run signoff-13), ``signoff run signoff/fhc_slice.toml --release`` judged
the same build folder with the release bars, in a folder of its own.

.. code-block:: text

   PASS  rebuilt size structure placement grid design crossings bench equiv
         macros coverage parasitics electrical corners slack lvs rtl routing
         power gatesim exceptions clocks constrained sdc mutants drc ir
         goals record
   N/A   lock (the clone has no locked copy beside it), frozen, antenna,
         levels, faults
   SIGNOFF PASS fhc_slice: 29 passed

   figures: setup_slack_ns=0.007154 hold_slack_ns=0.009388
            die_area_um2=61314 core_area_um2=59180 power_mw=95.815
   mutants: 30 of 30 caught, 20 of 20 in control logic

The record check compared the figures with ``runs/signoff.csv`` as run
signoff-13 had written it, and every one was within its tolerance. The lock
check cannot run in a clone without the locked copy beside it; in the
working checkout it passes with the locked limits that now hold the die
outline as a goal.

The release bars do not judge the project's own checks; in run signoff-13
every one of them passed, the plan's ``cfg_clk`` balance included.
