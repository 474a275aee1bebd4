signoff-17: a whole sign-off of release 2.0 before its routing step
====================================================================

``make signoff`` ran from a fresh clone of commit c902f74 in an empty build
folder, at 8 threads, in 31 minutes. This is not a release run: the outline
is not yet in the lock and the routing step of release 2.0 has not begun, so
the run shows what that step meets. The clone stood outside the project's
folder, so the sign-off compared no lock (N/A); CI's lock check passes on the
same commit.

.. code-block:: text

   SIGNOFF FAIL fhc_slice (not signed off): 26 passed; failed: slack, rebuilt, goals, record; not applicable: lock, frozen, antenna, levels

The four failures:

* slack: ``setup/func/SS`` is -0.88 ps at one endpoint of 28,873, from
  ``up_tready`` to ``u_egress_fifo.up_tlast``. It is the input whose hold
  buffers in scan shift cost its functional setup (run cts-4).
* rebuilt: the committed views are release 1.3.1's, and none equals the new
  layout's.
* goals: the locked ``die_area_um2`` holds release 1.x's outline (61,901 um2
  against at most 61,315). The pending row named the goal without its item,
  so the sign-off found nothing failing under it and asked for its removal.
  The row now names ``die_area_um2/max`` (commit d7e353e), and a run of the
  bench, size, placement, power and goals checks on the same build then gave
  ``OPEN goals 6 of 7 items passed``, with the die area open under the row.
* record: ``runs/signoff.csv`` holds release 1.3.1's figures (power 95.8 mW
  where this run measures 55.4 mW, synthesis 35,304 cells against 37,428, cell
  area and timed endpoints), and the sections a symbol are not in it.

Everything else passed: bench, coverage, mutants, gate-level simulation,
equivalence, crossings, placement, routing (0 router violations), DRC, LVS,
the power grid and the drop, electrical, clocks, constraints and the fault
with release 1.1's pick order. The trial route's 289 violations of run
freeze-1 did not return: the repair stage's routing after the routing stage
ended with 0.

Every own check passed on the routed layout: the four-state checks of the
RTL and the routed netlist, the scan shift simulation of all 16 chains
(longest 843), the clock report, the Gray-bus spread, the lane margins, the
clock-pin slew, the bench's twelve runs in four states, the macro clock
activity runs on the RTL and the routed netlist, the floorplan check of the
layout before fill, and the hand-off read back within 1 ps in both modes.

.. list-table:: Release 2.0's figures in this run against release 1.3.1 (signoff-16)
   :header-rows: 1

   * - figure
     - release 1.3.1
     - this run
   * - setup, func, SS / FF
     - +7.1 / +114.2 ps
     - -0.9 / +111.3 ps
   * - hold, func, SS / FF
     - +32.4 / +6.8 ps
     - +29.4 / +9.7 ps
   * - hold, shift, SS / FF
     - +9.7 / +6.8 ps
     - +13.0 / +8.7 ps
   * - ``core_clk`` over every sink, SS (own report)
     - 277.6 to 346.8 ps, skew 69.2 ps
     - 300.0 to 335.0 ps, skew 35.0 ps
   * - ``core_clk`` over every sink, FF (own report)
     - skew 44.1 ps
     - 172.5 to 203.8 ps, skew 31.3 ps
   * - ``cfg_clk`` insertion, SS
     - 333.3 ps
     - 331.6 ps
   * - ``fwd_clk`` insertion, SS
     - 214.7 ps
     - 205.3 ps
   * - lane margins, worst setup and hold, SS
     - 65.2, 103.0 ps
     - 24.3, 116.1 ps
   * - clock-pin slew at TT, registers / macro pins
     - 52.0 / 27.7 ps
     - 35.0 / 22.7 ps
   * - power, workload run
     - 55.0 mW
     - 55.4 mW
   * - static IR drop
     - 0.44% VDD, 0.50% VSS
     - 0.52%
   * - placed cells, utilization
     - 51,372, 61.0%
     - 52,532, 60.7%

All figures are on the router's extraction for the own checks and on the
sign-off's parasitics for the sign-off's items, as in run signoff-16. Power,
drop and macro paths rest on the macros' typical views and are estimates.
The worst lane setup margin fell from 65.2 to 24.3 ps and still meets the
window. The figures of this run are not release 2.0's: the routing step and
its closure follow, and the run will be repeated.
