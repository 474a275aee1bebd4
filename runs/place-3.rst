place-3: placement of the folded RTL
====================================

The folded RTL of release 2.0 was placed with the base flow, its outline by
the specification's rule from the synthesized netlist (core 273.24 x
218.70 um, 6,343.9 um2 of synthesized cells and 27,103.3 um2 of macros at
56%). Timing is read in each mode at SS with 5% OCV on cells and nets, 10% on
the macros' typical views, the uncertainties, scan flops and clock gates,
wires estimated from the placement and ideal clocks. Each run took about a
minute from synthesis.

Macro clock gates
-----------------

Placement now finds each clock gate whose output drives a macro clock pin
(commit 89eb2bb). All 15 are sized to ICGx8DC, fixed in the channel beside
their pin before global placement and held from repair. The picture marks
them on the placed layout of the last run below:

.. image:: place-3-gates.png

Each grid bank's gate stands at the top of its pin edge, in the channels
between the column pairs, and the queue and egress gates stand west of their
macros in the east band.

The enable logic moved toward the gates, and the placed enable slacks stay
wide. With ideal clocks the read enables of the register files lead at +205.5
and +210.1 ps and the grid banks range from +265.5 ps (bank 7) to +384.5 ps
(bank 2). The enables are read again with the tree in run cts-4.

Section queue paths
-------------------

The first placement failed ``core_clk`` by 139.3 ps at 267 endpoints, all
in the section queue's slot states and the parser's section count:

.. code-block:: text

   u_section_queue.slot_state[9][0]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_L)  853.8  993.1 -139.3 (VIOLATED)

The path leaves the parser's ``hold_count`` in the east band, crosses the
core west on a chain of inverters to a cluster of four gates at x = 34 to
73 um, y = 56 um, and comes back to the slot states. That cluster is queue
enable logic, and it stood on the east edge of lane 3's region. Placement
lets a logic cell join a lane's region when every register or joined cell
beside it belongs to that lane, and passed over nets of more than 32 pins.
Synthesis splits the core reset (213 loads) into inverter copies of about 8
loads each, and one copy drives both lane 3's aligner and the queue's enable
logic, so three rounds of joining carried four queue gates into lane 3. The
legalizer keeps a region's members inside it and everything else out, which
pinned the members at the region's edge and their neighbours just outside.

The region rule now counts a net as wide when the whole buffer and inverter
tree that it belongs to has more than 32 pins (commit 6e356fb). Lane 3 lost
57 cells and the other regions 26 to 29 each. The same fence had kept the
buffers of the lane, scan and ``axil_`` pins 35 to 75 um from their pins, so
each port buffer now joins the region that holds its pin (commit d008869).
No region was needed for the section list. It now stands between the
tracker and the parser as the plan places it: the list's registers at about
(167, 180) um, the tracker at (135, 150) um, the slot states at (243, 156) um
beside the parser.

.. list-table::
   :header-rows: 1

   * - run
     - ``core_clk`` WNS / TNS / failing
     - ``cfg_clk``
     - ``fwd_clk``
     - ``scan_clk`` (shift)
     - hold before the tree, func / shift
   * - 89eb2bb, gates fixed
     - -139.3 / -27,168.6 / 267 ps
     - +193.6
     - -4.4 (1 failing)
     - +52.2
     - +17.0 / +17.0
   * - 6e356fb, wide trees passed over
     - +86.0 / 0 / 0
     - +206.5
     - +32.8
     - +176.1
     - +16.9 / -7.7
   * - d008869, port buffers in their pin's region
     - +38.3 / 0 / 0
     - +160.7
     - +92.1
     - +199.0
     - +16.9 / +9.1

Repair spends margin on paths that already meet, so ``core_clk`` fell from
+86.0 to +38.3 ps while only one endpoint stays under +50 ps
(``u_section_tracker.pick_valid``). The last run places 43,216 cells and
6,938 taps at 59% utilization, against 40,826 cells in release 1.1's
placement. ``fwd_rst_n``'s buffer stays 33 um from its pin, where
``repair_design`` adds it after the port buffer step, with 2,640 ps of
recovery slack.

Not run at this stage: the clock tree, routing and the fast corner.
