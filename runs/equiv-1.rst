equiv-1: the sweep index behind the equivalence job's setting for unknowns
=========================================================================

The equivalence job takes an unknown of the RTL as any value
(``golden_x: dont_care``). The section tracker's pick reads the entries'
taken flags at the 6-bit sweep index, and with 29 entries a read at entry 29
or above gives an unknown, which synthesis fills with a constant. The key is
sound only if that read never happens in a reachable state, so the claim
needs evidence of its own. Runs of commit ac74345 and its parent, 4 threads.

The assertion
-------------

``sweep_in_range`` in ``rtl/section_tracker.sv`` holds that the sweep index
is below 29 whenever a merge ends, the one cycle in which the pick reads the
taken flags and stores the index as its own. It waits for the first reset,
since the sweep's pipeline registers have no reset. Being in the RTL, it is
part of every bench run (all twelve), and the mutant check reads the RTL
without it. Synthesis is unchanged at 37,441 cells.

The sign-off fault ``tests/faults/tracker_sweep_past_last.patch`` moves the
lane guard of the sweep's last position from the lane into its valid bit, so
that the lanes past entry 28 (29 to 31) are visited with their valid bit low.
An empty round then leaves an index of 29 to 31 at the end of the merge,
which changes no output, because the pick stays invalid.

.. code-block:: text

   signoff run --only faults
   PASS  faults       2 of 2 items passed, 122 s
   (with the fault) FAIL  bench   0 of 12 items passed
     fail run/test=workload: %Error: section_tracker.sv:546: Assertion failed in
       fhc_slice_tb.dut.u_section_tracker.sweep_in_range

   the same fault with the assertion taken out, signoff run --only bench
   PASS  bench        17 of 17 items passed, 50 s

Every run fails at 31 us, the first idle merge after the reset. Without the
assertion the bench passes the fault, so the assertion is what catches it.

Other unknown sources
---------------------

Two jobs without the key looked for other unknowns that it could hide.

.. list-table::
   :header-rows: 1

   * - job
     - result
   * - the synthesized netlist of the design against the RTL
     - no answer after 6 min 13 s; the one differing point is
       ``u_section_tracker.pick_valid``, in a state with the merge at its
       last position and the round's index register at 43; 42 registers
       without a partner have no output behind them
   * - a copy of the RTL whose pick reads the flags only below entry 29,
       synthesized (37,636 cells) and compared with that netlist
     - equivalent, in 39 s with its synthesis, 169 outputs and 2,845 macro
       pins compared

With the one read guarded, the whole design is proved without the key, so
no other unknown of the RTL reaches an output or a macro pin. The guarded
copy was a probe only and is not part of the design.
