fold-1: both ECOs folded into the RTL and the bench
===================================================

Release 2.0 starts from release 1.3.1's function. The frozen RTL of release
1.1 had two patches that the ECO builds applied to a copy, ``eco/eco1/rtl.patch``
and then ``eco/eco2/rtl.patch``, and the bench had ``eco/eco1/tb.patch``.
They were applied to ``rtl/`` and ``tb/`` with ``patch -p1`` in that order, as
the ECO builds applied them, at commit fb5c34b. The result was compared file
for file with the copies in ``build/eco2/src`` of the build of run signoff-16
(commit 00b5831):

.. code-block:: text

   $ diff -r rtl BUILD/eco2/src/rtl
   $ diff -r tb BUILD/eco2/src/tb
   $

Both gave no output. ``tb/fhc_model.sv``, ``tb/fhc_slice_tb.sv`` and
``tb/models/`` are also equal to the locked bench, and ``signoff lock`` gives
LOCK PASS.

The bench runs of ``design.json`` were set to those of
``eco/eco2/design.json``. The one difference was the run
``+test=registers``, which is now ``+test=registers,arrival_order`` (design
review R2-01). Every other field of the two files differs only in the path
of the patched copy.

Function checks
---------------

``make signoff-function`` on the folded design:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        17 of 17 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 63 s
   PASS  mutants      2 of 2 items passed, 153 s
   figures: bench_td_samples_per_kcycle=888 bench_prb_per_kcycle=166 bench_sections_per_symbol=2184

The sign-off configuration gained a fault, ``tests/faults/tracker_release_1_1_pick.patch``,
which takes the tracker's pick back to release 1.1's order (no snapshot of
the round's members, and no drop of an entry taken again). In the
four-state simulator its arrival-order run fails and its workload run
passes:

.. code-block:: text

   ERROR 4160493000 ps cycle 4601: release of carrier 0 symbol 20 section 118 (arrival 18) sent ahead of the older carrier 0 symbol 20 section 109 (arrival 9), eligible 0 and complete 0 cycles earlier
   bench_four_state workload: BENCH PASS

``signoff run --only faults`` planted it in a copy and gave
``PASS faults 1 of 1 items passed, 137 s``.

Synthesis
---------

Synthesis of the folded RTL gives the netlist that release 1.3.1's build
synthesized from its twice-patched copy for the ECO's equivalence: 37,441
cells, 12,843 registers, 33,037.1 um2 and a worst slack of -161.0 ps, in both.
Release 1.1's synthesis, the last one of a frozen RTL, had 35,317 cells. By
unit (the second synthesis that keeps unit names), the folded RTL gives the
same table as the twice-patched copy of release 1.3.1's build, synthesized by
the same script for this record, and differs from release 1.1 as follows:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1 cells
     - release 2.0 and 1.3.1 cells
     - registers, 1.1 / 2.0
   * - four lanes
     - 11,150
     - 11,128
     - 5,716 / 5,716
   * - section queue
     - 5,196
     - 7,046
     - 756 / 1,192
   * - section tracker
     - 6,621
     - 6,901
     - 1,878 / 1,963
   * - compressor
     - 2,767
     - 2,752
     - 1,214 / 1,214
   * - packetizer
     - 2,714
     - 2,713
     - 950 / 950
   * - grid memory
     - 1,689
     - 1,699
     - 267 / 267
   * - configuration registers
     - 1,384
     - 1,367
     - 312 / 312
   * - egress FIFO
     - 1,364
     - 1,362
     - 479 / 479
   * - C-plane parser
     - 962
     - 922
     - 363 / 363
   * - event counters
     - 790
     - 764
     - 192 / 192
   * - top level
     - 599
     - 714
     - 0 / 0
   * - TD scheduler
     - 425
     - 419
     - 181 / 181
   * - clocks and resets
     - 37
     - 37
     - 14 / 14
   * - total
     - 35,698
     - 37,824
     - 12,322 / 12,843

The section list of release 1.2 accounts for the queue's 1,850 new cells and
436 registers, and its arrival-order pick for the tracker's 280 cells and 85
registers. The unit counts add up to more than the flat synthesis because
units are not optimized across their boundaries.

Not run here: the layout of the folded RTL, which the placement and clock
tree runs of release 2.0 take up.
