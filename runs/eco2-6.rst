Run eco2-6: repair of the ECO layout
====================================

The layout of run eco2-5 passed the ECO's own checks except the bound at bank
5, but it added 173 cells where the ECO's goal allows 60. The repair on global
route wires kept eco1's hold margin of 12 ps, and on those estimates the scan
inputs of release 1.2's registers had 8.2 ps of hold at FF, although the
ECO does not touch them:

::

   [INFO RSZ-0046] Found 8 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   8.228 |   0.000 | u_section_queue.slot_previous\[99\]$_DFFE_PP_/SI
       final |       1 |     121 |            0 |    +0.0% |  12.012 |   0.000 | u_egress_fifo.g_prefetch\[2\].data\[50\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 121 hold buffers.

A build without any repair on global route wires left the register files'
read enables at -48.8 ps at their gates, which the repair on extracted wires
could not mend in the crowded east band ("Round 1 undone: too little gain").
The setup repair on global route wires had buffered those paths with 24
buffers. The ECO now repairs slew and setup on global route wires and hold
on extracted wires only, with the margin of 5 ps that the routed design's own
repair rounds use.

.. list-table::
   :header-rows: 1

   * - build
     - hold buffers
     - other buffers
     - read enable setup at the gate, SS
     - core_clk setup, SS
   * - eco2-5 (margin 12 ps on global route wires)
     - 121 + 3
     - 25 + 1
     - +2.0, +6.5 ps
     - +2.0 ps
   * - no repair on global route wires
     - 3
     - 1
     - -48.8 ps
     - -48.8 ps
   * - this run
     - 3
     - 31
     - +2.6 ps (low), +6.2 ps (high)
     - +2.6 ps

Figures of the router's own extraction in the ECO session. The sign-off's
figures of this layout are those of run signoff-15.

Where the gates stand
--------------------

.. image:: eco2-gates.png

The 15 gates of the final layout, marked by ``scripts/gate_places_picture.py``
from the routed DEF and the shapes that ``scripts/picture.tcl`` writes, then
drawn by ``scripts/picture.py``. Each stands at its macro's clock pin: beside
the grid banks at the mouths of the channels between the column pairs, at the
egress macros and at the two register files in the east band, whose read and
write gates stand side by side. Bank 5's gate stands at its pin, and the leaf
that stays on the trunk beside it.
