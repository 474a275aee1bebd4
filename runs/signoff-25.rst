signoff-25: release 2.1's second clean build, one own check short
==================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
a1086dd (build 16 of run hold-2) in an empty build folder, at 8 threads, in
29 minutes 19 s. The sign-off command passed and the hand-off read back
within 1 ps, but the project's clock report failed, so ``make signoff``
exited 1 and the release was not signed off:

.. code-block:: text

   SIGNOFF PASS fhc_slice: 30 passed; not applicable: frozen, antenna, levels, record
   READBACK PASS: every slack within 1 ps of the sign-off's
   FAIL core_clk port registers: 30.9 ps from the mean over the limit of 30.0    (clock report, func, SS)
   core_clk   253 port registers  mean   307.5 ps  from   292.6 to   338.4

The sign-off's own port skew item holds each clock's port registers to 5% of
its period (45.2 ps for ``core_clk``) and passed at 44.5 ps over all clocks;
the specification's 30 ps is the project's check. Its figures, with the
equivalence proved and every bench run passing on the final netlist:

.. code-block:: text

   setup  func SS +6.0 ps   func FF +114.9 ps
   hold   func SS +40.0 ps  func FF +8.1 ps
   setup  shift SS +187.1 ps  shift FF +296.0 ps
   hold   shift SS +24.4 ps   shift FF +5.2 ps
   cell area 8,529.8 um2 (release 2.0.1: 8,874.8)   utilization 59.97%
   power 54.87 mW (macros 42.30 mW)   static drop 0.61% VDD, 0.59% VSS

Cause
-----

The latest ``core_clk`` port register is again the core reset
synchronizer's first stage (``u_clock_reset.u_core_reset_sync.stage1``),
which stood 30 um south of its leaf buffer ``clkbuf_leaf_122_core_clk_root``.
Every layout of this tree puts it last, and the routing of that leaf moved it
from 26.1 ps (build 15) to 30.9 ps after the mean at SS, with the same tree
and placement. A global route of the clock tree database read it 25.9 ps
late, the placement estimate only 14.3 ps.

Fix
---

The clock tree stage reads the port registers on the wires of a global
route, and a ``core_clk`` port register more than 20 ps after their mean
moves beside its leaf buffer. Taking its clock from the leaf buffer's input
instead was tried first: it made the register the latest ``core_clk`` sink on
the placement estimate, 311.6 against 306.5 ps, at the end of a 65 um wire.
