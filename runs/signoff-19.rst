signoff-19: hold by corner, M6 straps at 10.8 um
================================================

``make signoff`` ran in the project's build at 8 threads on the layout of
commit 2eb5804, in 27 minutes.

.. code-block:: text

   SIGNOFF FAIL fhc_slice (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels

The two failures are the committed views, still release 1.3.1's, and the run
table. Electrical passed: the stages now repair slew after hold. One detailed
routing call ended with 0 violations (run route-7).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-18
     - signoff-19
   * - setup, func, SS
     - +2.2 ps
     - +1.2 ps (lane 3 write Gray bus)
   * - hold, func, FF
     - +10.1 ps
     - +10.7 ps
   * - hold, shift, FF
     - +2.4 ps
     - +4.0 ps
   * - lane capture, worst setup / hold at SS
     - 42.4 / 91.2 ps
     - 40.3 / 115.8 ps (``lane1_data[10]``)
   * - ``core_clk`` every sink at SS, insertion and skew
     - 335.0 ps, 33.7 ps
     - 333.7 ps, 56.8 ps
   * - hold buffers
     - 8,311
     - 6,086
   * - placed cells
     - 54,064
     - 52,199
   * - power, static drop
     - 55.6 mW, 0.46%
     - 55.2 mW, 0.61%

The ``core_clk`` skew grew because the placement under the new grid moved the
tree: its earliest register, ``u_section_tracker.entry_complete[13]``, sits
at 283.4 ps at the tree stage. It stays within the 80 ps limit and the aim of
70 ps. The lane capture window and the write Gray buses were still thin and
are the subject of run trim-1.
