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
   * - repair of slew and setup on global route wires
     - 3
     - 31
     - +2.6 ps (low), +6.2 ps (high)
     - +2.6 ps

Figures of the router's own extraction in the ECO session. The sign-off's
figures of this layout are those of run signoff-15.

The first build of this run repaired setup on global route wires without a
margin. Routing then cost the read enables 6 ps, and the repair rounds on
extracted wires, each of which routes again, added 6 buffers and left 469 nets
routed anew, against the ECO's bound of 400. With 15 ps in hand on global
route wires no round on extracted wires is needed:

.. list-table::
   :header-rows: 1

   * - build
     - cells added
     - nets routed again (sign-off)
     - read enable setup at the gate after routing, SS
   * - setup repair without margin, rounds on extracted wires
     - 55
     - 469
     - +2.6 ps (low), +6.2 ps (high)
   * - setup repair with 15 ps in hand
     - 58
     - 433
     - +0.9 ps (low), +6.7 ps (high)

Of the 433 nets, 58 are new, 14 went with the leaves and 361 changed their
wires; 180 of those lie around the section queue control, where the repair
buffered the read enables' paths. The bound of 400 was set from the nets that
the patch touches and eco1's ratio of neighbours, without that repair, and it
stays missed; it stands on the pending list. The enables' figures are those
of the router's extraction in the ECO session; the sign-off's are in run
signoff-15.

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
