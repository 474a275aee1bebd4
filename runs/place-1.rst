place-1: trial placement, queue search and scan chain capacity
==============================================================

The first placements (commit df5767e, ``PENDING_ENTRIES`` 32) tried the
lane bands in four ways. Without fences the design met with 51 ps to spare
but left the lanes away from their pins. Fencing only the lane registers
gave -96 ps, fencing whole lanes -484 ps (C-plane logic was pushed out of
the west band), and fencing only the ``fwd_clk`` side -258 ps (the FIFO read
pointer was stretched across the band). Whole-lane fences with the logic
found by connectivity to three cells deep, plus one setup repair after
detailed placement, gave:

.. code-block:: text

   func   core_clk        15954     -18.8    -18.8      -24.7       2

The two failing endpoints were the section queue's free-slot candidate:
``reserve_slot`` went through a 7-to-128 decoder, the lowest-free search over
128 slot states and back, 19 to 21 logic levels. The candidate is now also
registered as a one-hot vector, which takes the decoder out of the loop
(commit 29493b8).

The scan stitch of this run showed that the plan's chains cannot hold the
registers:

.. code-block:: text

   warning: core_clk has 6603 scan flops, 8 chains of up to 826

The lanes hold 5,054 ``fwd_clk`` registers, which need seven chains of 722,
and ``cfg_clk`` one chain of 314, so ``core_clk`` has eight chains of at most
800. ``PENDING_ENTRIES`` was set to 24 (commit 69bef60), which still holds the
24 sections that the workload keeps open. The fix and its reason are in the
design review table as R-07.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS core_clk, func, SS
     - -18.8 ps
     - +76.6 ps
   * - TNS
     - -24.7 ps
     - 0
   * - longest core_clk chain
     - 826
     - 791
   * - placed cells
     - 41,141
     - 39,074
