signoff-24: release 2.1's first clean build, stopped on equivalence
====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
dc75342 in an empty build folder, at 8 threads. The layout came out equal,
DEF for DEF, to build 15 of run hold-2, and the placement to release 2.0.1's.
Timing, electrical rules, routing, DRC and LVS passed, but the netlist no
longer did what the RTL does:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
         fail registers: 34 of 12858 registers' next states differ from the synthesised netlist:
         g_lane[0].u_lane.u_capture.entry[27], u_bfp_compressor.grid_write_data[48], ... and 29 more
   FAIL  gatesim      12 of 24 items passed
         fail final/test=workload: BENCH FAIL carrier 3: sample 46b5cb48 was never sent
   FAIL  rtl          4 of 6 items passed
   ERROR power, ir    the workload fails on the final netlist

The run was stopped after these results, before the hand-off read-back, and
records nothing.

Cause
-----

Each chain's end reaches its ``scan_out`` port through the cells that repair
put on the last register's output. The restitching moved the first of those
cells from the old last register to the new one. In 16 chains that cell was
a repair inverter or buffer that fed logic as well as the path to the port:
``rebuffer7692``, an inverter on ``u_bfp_compressor.pair_tag[2]``'s output,
took ``u_bfp_compressor.pair_iq[63]`` as its input instead, and every
register fed from it changed its next state. The flow's own checks did not
see it, since the shift simulation and the floorplan and scan check follow
the chains and not the function.

Fix
---

The restitching now moves only cells that serve the port alone: it walks
back from the port while each net has a single load, and moves the input of
the last such cell (commit 91c6f46). On the placed database, every one of the
16 moved pins then lies on a path that drives nothing but its ``scan_out``
port, and no other pin but the scan inputs changes its net.
