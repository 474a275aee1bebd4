place-2: placement met in both modes
====================================

With 24 pending entries and the one-hot queue candidate (commits 29493b8 and
0efcc8e), placement at SS with 5% OCV on cells and nets, 10% on the
typical-only macros, estimated wires and ideal clocks gave:

.. code-block:: text

   mode   group                          worst ps   WNS   TNS
   func   core_clk                           76.6     0     0
   func   cfg_clk                           172.5     0     0
   func   fwd_clk                           109.0     0     0
   func   Gray buses and crossings           99.0     0     0
   shift  scan_clk                           94.0     0     0

Hold before the tree is -8.5 ps, from inputs with a minimum delay of 0
straight into registers; it is left to the repair after the clock tree. A
global route of the placed design has no overflow; its tightest spot is in
the west grid channel. The core is 270.92 x 216.81 um at 58.7% utilization
after placement, with 39,074 cells and 6,889 taps. Synthesis gives 34,323
cells and 11,758 registers.

The floorplan and scan check passes its 83 items, the placed netlist is
proved equal to the RTL in functional mode, and the early sign-off passes
lock, placement, constrained, exceptions and sdc. Not run at this stage:
clock trees, routing, the fast corner and extraction.
