signoff-11: the resized layout with every check but the views
=============================================================

Build r17 (commit 5980c34) was checked with every sign-off check except
rebuilt, record, levels, faults and frozen, in the working checkout.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 32 pins over; worst
         g_lane[0].u_lane.u_fifo.row[17].u_gate.u_icg/SE 0.3237 ns (at most
         0.32), clkgate_enable15145/A 0.3235 ns (at most 0.32)
   PASS  lock design bench coverage mutants gatesim size equiv rtl structure
         crossings placement macros grid routing power ir drc lvs corners
         parasitics slack clocks sdc constrained exceptions goals
   SIGNOFF FAIL fhc_slice (not signed off): 27 passed; failed: electrical

   figures: setup_slack_ns=0.006867 hold_slack_ns=0.00843
            die_area_um2=61314 core_area_um2=59180 power_mw=96.272

When the tree builder copies a clock gate, it puts a buffer before the
copies' test enables and hangs it on the original gate's test enable net; 33
such buffers on one net reached 324 ps of slew at SS. The split of the test
enable nets ran after the tree but skipped these buffers, which the builder
holds, and it split by spread alone. It now takes them as loads and also
splits a net of more than 16 loads (commit 5ea22e3); build r18 passes the
electrical check (sign-off ``--only slack,clocks,electrical``).

The worst setup slack, 6.9 ps at SS, is on the Gray bus of lane 1's read
pointer against its 220 ps bound, which the plan sets tighter than the
300 ps spread target so that the spread stays within it; the spread itself
was at most 59 ps. The worst hold slack, 8.4 ps, is in scan shift at FF.

One mutant survived (the slot mark of queue slot 88), as listed in the
verification plan.
