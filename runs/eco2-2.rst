Run eco2-2: the patch's names on release 1.2's layout
=====================================================

The first builds of ``make eco2_layout`` on release 1.2's routed layout, with
the patch that ``flow/eco_cones.py`` derives from the eco1 and eco2 syntheses
(15 clock gates, 5 gates that rebuild the enables of grid banks 1 and 2, 20 new
nets). Two faults of the patch's names showed.

New names. The patch generator names new cells and nets ``eco1_`` followed by
the synthesis name, and release 1.2's layout already holds eco1's cells and
nets under such names. The first build stopped in repair::

   [ERROR RSZ-9360] Net eco1__16776_ is driven by eco1__41326_/Y, which is never
   off, and by eco1__41175_/Y too. Remove one of them.

The net creation had returned the existing net without an error. The eco2 rule
now renames the patch's new names to ``eco2_`` and stops if the patch names a
cell of the layout with that prefix, and the ECO script stops on a new cell or
net whose name exists.

Old names. An existing net is named in the patch by the synthesized cell that
drives it. Release 1.2's layout keeps the cell names of release 1.1's synthesis
and of eco1's new cells, not those of the eco1 synthesis, whose numbering
differs. The second build routed, but the enables of six gates had no timed
path and the register file read gates had 362 ps of setup where the trial of
run eco2-1 read 31 ps::

   eco2_after u_grid_memory.g_bank\[0\].u_sram.u_clock_gate.u_icg/ENA has no timed path
   eco2_after u_section_queue.u_record_low.u_read_gate.u_icg/ENA setup 366.8 hold 144.7 ps

``_41221_`` drives bank 0's enable in the eco1 synthesis and is an unrelated
AND4 of release 1.1 in the layout. Each gate now takes the net on its own
macro's enable pin (``ce_in``, ``ren_in`` or ``wen_in``), which the RTL drives
from the same signal as the gate's enable, and the five enable gates of the
patch, which then drive nothing, are not placed. The equivalence check of the
sign-off proves the result against the eco2 synthesis.

.. list-table::
   :header-rows: 1

   * - build
     - gates with an enable on the right net
     - cells added
   * - first
     - none (stopped in repair)
     -
   * - second
     - 3 of 15
     - 20
   * - third
     - 15 of 15
     - 15
