Run eco1-1: functional ECO eco1 on release 1.1's routed layout
================================================================

Builds e1 to e9 of the ECO stage, in a working build whose release 1.1 layout
is the clean checkout's of run signoff-13 (the same DEF, byte for byte). The
patches are those of ``eco/eco1``; the stage is ``make eco1`` (patched
synthesis, ``flow/eco_cones.py``, ``flow/eco1.tcl``, then the frozen shift
repair, fill and view scripts in ``build/eco1``).

Cases seen failing on release 1.1
---------------------------------

The bench patch was run once on release 1.1's RTL (empty RTL patch), each case
alone. The release order check of the model fails as follows.

.. list-table::
   :header-rows: 1

   * - case
     - message on release 1.1
   * - R-12
     - release of carrier 0 symbol 20 section 120 (arrival 20) sent ahead of
       the older carrier 0 symbol 20 section 100 (arrival 0)
   * - E-01
     - section 601 (arrival 102) sent ahead of the older section 600
       (arrival 101)
   * - E-02, one PRB event
     - section 708 (arrival 8) sent ahead of the older section 701 (arrival 1)
   * - E-02, consecutive allocations
     - section 1108 sent ahead of section 1100
   * - E-03
     - section 33 sent ahead of the older carrier 0 section 15, complete 108
       cycles earlier (order, not rate)
   * - configuration reset after an odd strobe count
     - TRK_MISS after the cfg reset reads 00000004, expected 00000003

E-04 was not reached on release 1.1, because ``cfg_reset`` stops at the
odd-count check. The later bench edits (the E-03 symbol shape and the start
of listed tests) were not run again on release 1.1.

The first RTL patch failed four runs of the new bench: a pick of the tracker
whose entry was released and allocated to a younger section before the next
round was offered again, ahead of an older complete section. The pick is now
dropped when its entry is released or taken again after the round read it;
every run passes since.

How the patch is derived
------------------------

Synthesis is global, so a small RTL change moves gates far from it. Compared
by structure alone, a trial patch of three registers (change B alone) changed
the cones of 3,763 registers in every unit. The patch generator therefore
compares the two netlists by value as well: each net is simulated on 4,096
random patterns, with equal values at registers, ports and macros of the same
name, and a sink whose value is equal keeps its cone. An existing net of the
same value is reused in a new cone. Where a new gate stands for an existing
net that the RTL redefines, every load of that net moves to the new gate,
if that repairs the changed sinks and breaks none. Change B then took 3
registers and 4 gates: the masked strobe replaced the old XOR and 429
registers kept their cones.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - SS setup, core_clk (stage report)
     - core_clk latency at SS (stage report)
   * - e1
     - first whole patch, cells placed at the mean of their neighbours
     - -246.3 ps
     - 260.6 to 392.0 ps
   * - e2
     - value matches no deeper in logic than the patched net (a 14-level
       frozen chain had been reused)
     - -13.7 ps
     - 260.6 to 392.0 ps
   * - e3
     - clock gates on leaves that feed gates of release 1.1
     - -35.1 ps
     - 260.8 to 348.5 ps
   * - e4
     - registers start at their data input's driver; LVT clock gates of 8
       registers
     - +10.2 ps
     - 260.7 to 339.5 ps, port registers 53.6 ps off their mean
   * - e5
     - at most three new pins a leaf; gates aim 25 ps early, registers 15 ps
       late
     - +19.7 ps
     - 260.9 to 319.4 ps, port registers within 17.3 ps
   * - e6 to e9
     - escaped names in the database (1,359 nets had no parasitics in the
       sign-off's extraction), renamed registers take the patched names (32
       registers had no partner in equivalence), the RTL fix of the pick,
       scan enables with room (one net had 65 loads)
     - +17.0 ps
     - 282.7 to 342.5 ps in the project's clock report

Run eco1-2
----------

The ninth build, with the patches of commit 060a427: 2,415 cells in the patch
(1,884 gates, 531 registers and clock gates), 69 cells removed, 50 copies of
the new clock gates, 3,520 nets routed again. The project's checks passed on
it. The whole ECO sign-off passed 27 checks and failed three::

    FAIL  equiv   fail registers: 2 of 12843 registers' next states differ from
                  the synthesised netlist: u_section_queue.alloc_valid,
                  u_section_tracker.pick_valid
    FAIL  gatesim fail final/test=registers,arrival_order: BENCH FAIL release
                  of carrier 0 symbol 20 section 101 (arrival 1) sent ahead of
                  the older carrier 0 symbol 20 section 100 (arrival 0)
    (rtl failed on the same two registers)
    figures: setup_slack_ns=0.007148 hold_slack_ns=0.009534 cells_added 3378
             cells_removed 117 cells_moved 0 nets_rerouted 6093

Cause: both registers depend on the queue's compare of the symbol index with
its registered copy, a 17-bit equality that even random patterns never make
true. ``alloc_valid`` was judged unchanged, since both netlists gave it 0 on
every pattern, and the new cone of ``pick_valid`` reused a net that agreed
with the patched one on every pattern but not in general. Fix: a third of the
patterns set each leaf bit with a probability of 1/16 and a third with 15/16,
which makes such compares true in about one pattern of eight. The patch then
names 58 changed sinks, ``alloc_valid`` among them.

Run eco1-3
----------

The same build with that fix (commit e066c43): 2,422 cells in the patch
(1,891 gates, 531 registers and clock gates), 84 cells removed, 50 gate
copies, 3,565 nets routed again. The sign-off's equivalence check passes (6 of
6 items). The project's checks pass: ``core_clk`` 282.8 to 346.8 ps at SS
(skew 64.0 ps), ``cfg_clk`` 329.2 to 333.3 ps, the nine ``core_clk`` chains
822 to 825 registers. The whole sign-off of this layout is the clean-checkout
run that follows (run signoff-14).

Where the ECO's cells went
--------------------------

.. image:: eco1-cells.png

Cells of the ECO layout whose box is not a cell box of release 1.1's layout,
drawn by ``scripts/eco_cells_picture.py`` from the shapes that
``scripts/picture.tcl`` writes for the two layouts, then by
``scripts/picture.py``. The new queue logic sits beside the C-plane parser and
queue control along the north edge, the tracker's beside the tracker above
bank 8, and repair buffers near the egress FIFO.
