synth-1: first synthesis of the full design
===========================================

The first synthesis of the whole RTL at the slow corner (commit c9e5eee) gave
34,860 cells and 12,033 registers. Its layout estimate missed 904 ps by
194 ps on one path:

.. code-block:: text

   the latest path runs from u_section_tracker.sweep_position[3]$_DFF_P_/QN
   to u_section_tracker.pick_index[0]$_DFFE_PP_/D

The oldest-complete pick decoded the sweep position, selected four entries
and compared their arrival numbers in three levels in one cycle. The unit's
own synthesis had met, because it had short wires and no neighbours. The
selected entries are now registered and compared in the next cycle; the pick
was already checked against the entry when offered, so the extra cycle of
latency changes no outcome (commit df5767e).

.. list-table::
   :header-rows: 1

   * - figure
     - synth-1
     - after the fix
   * - worst estimated slack, core_clk
     - -194 ps
     - met at placement (place-1)
   * - cells
     - 34,860
     - 34,869

The per-unit cell count is in the placement record. The synthesized size is
about 23% below the plan's 45,000 cells (50,000 placed less 5,000 for the
tree and repair). Raising ``PENDING_ENTRIES`` would come nearer, but the
scan chains forbid it (place-1).
