hold-1: hold cells of release 2.0.1 by cause, and each stage's hold reading against the sign-off
===============================================================================================

Release 2.0.1's routed layout (the build of run signoff-23, commit efa06cd)
carries 5,900 hold buffers, 11% of its 52,145 cells. ``make hold_cells``
followed each to the ends that it serves and counted it under the class of
its least-slack end, in the mode and corner of that slack, on the parasitics
of the sign-off's extractor::

   hold cells: 5900, 484.96 um2
   hold cells in series with another: 2889
   cells: BUFx2_ASAP7_75t_L 17, BUFx2_ASAP7_75t_R 4002, BUFx4_ASAP7_75t_L 126, BUFx4_ASAP7_75t_R 1755

.. list-table:: Hold cells of release 2.0.1 by class and by the mode and corner of their least slack
   :header-rows: 1

   * - class
     - func FF
     - func SS
     - shift FF
     - total
     - area (um2)
   * - scan input, launch on the same clock leaf
     - 6
     -
     -
     - 6
     - 0.44
   * - scan input, launch on another leaf
     - 2,710
     -
     - 35
     - 2,745
     - 214.22
   * - scan input from a port
     -
     -
     - 12
     - 12
     - 1.11
   * - D between domains
     -
     -
     - 416
     - 416
     - 35.34
   * - D from an input port
     -
     - 272
     - 1,163
     - 1,435
     - 127.56
   * - other D
     - 525
     -
     -
     - 525
     - 40.72
   * - asynchronous reset pin
     - 11
     -
     -
     - 11
     - 0.95
   * - macro pin
     - 750
     -
     -
     - 750
     - 64.62
   * - total
     - 4,002
     - 272
     - 1,626
     - 5,900
     - 484.96

No cell had its least slack in shift at SS, and none served an output port.

Causes
------

Scan hops are 46.8% of the hold cells. Placement stitched the chains by
location before the clock tree stood, so only 4,279 of the 12,765 hops had
their launch and capture registers on one clock leaf, and the hold cells on
scan inputs served hops between two leaves (2,745 cells against 6). The scan
input's hold is timed in the functional mode too, where its least slack
lies at FF.

Every hold cell is a ``BUFx2`` or a ``BUFx4`` (the latter mostly upsized by
later repair). The kit's hold cells ``HB1xp67`` to ``HB4xp67`` give 2.6 times
the delay of a ``BUFx2`` at 1.4 times its area at FF (33.8 against 12.8 ps
for ``HB4xp67``), but the flow's dont-use pattern ``*xp*`` bars them. Chains
of two or more cells in series hold 2,889 of the 5,900.

The input ports' 1,435 cells serve the capture cycle, which the shift
constraints time with every input's window against one ``scan_clk`` pulse,
and the lanes' functional window at SS. The 416 cells between domains serve
the lane FIFO crossings and the ``cfg_clk`` to ``core_clk`` paths of the
capture cycle. These are kept at what the capture cycle needs.

Hold margins
------------

``make hold_gap`` reads the hold slack of every end of the same layout as
each stage's wires give it, in the router's sessions with both modes at SS
and FF, and as the sign-off reads it, end by end. Over the ends within
30 ps of a hold miss at sign-off (none at SS), the stage's slack less the
sign-off's:

.. list-table:: Stage reading less sign-off reading, hold at FF (ps)
   :header-rows: 1

   * - wires
     - mode
     - ends
     - mean
     - 90th percentile
     - 99th percentile
     - largest
   * - placement estimate (clock tree stage)
     - func / shift
     - 11,944 / 12,171
     - 0.3 / 0.3
     - 1.7 / 1.7
     - 5.1 / 5.0
     - 18.0 / 18.0
   * - global route (route stage)
     - func / shift
     - 11,944 / 12,171
     - 0.4 / 0.3
     - 1.5 / 1.4
     - 4.4 / 4.3
     - 17.0 / 17.0
   * - router's extraction (repair stage)
     - func / shift
     - 11,944 / 12,171
     - 0.6 / 0.5
     - 1.2 / 1.2
     - 3.0 / 3.1
     - 6.8 / 6.8

The stages repaired with 12 ps at the tree and route stages, which is more
than twice the 99th percentile, and 5 ps on the routed layout, which is
below the largest gap there. The same probe on the clock tree database of a
rebuilt layout put the placement estimate within 3.4 ps (func) and 4.6 ps
(shift) of a global route at the 99th percentile, so the route stage's new
hold cells do not come from the estimate.

Not run: the count and the gaps at SS for the ends far from a miss, which
decide no margin.
