signoff-21: clean checkout of commit 17aee10
============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
17aee10 (flow of commit db728ba, with its views, scan chain table and run
table committed) in an empty build folder, at 8 threads, in 28 minutes 22 s.

.. code-block:: text

   SIGNOFF PASS fhc_slice: 30 passed; not applicable: frozen, antenna, levels, record
   READBACK PASS: every slack within 1 ps of the sign-off's

Every own check passed. The rebuilt views equal the committed ones, and the
recorded figures came out equal to run signoff-20's, so the clone's run
table did not change. The layout is run signoff-20's: setup +5.3 ps at SS
from ``up_tready``, hold +4.0 ps in shift at FF on lane 1's write Gray bus.

This commit was kept as the fallback while commit 1bd2d6e took back the hold
buffers that serve one register alone on paths with short setup; run
signoff-22 judges that layout.
