signoff-2: denser mesh and register-file straps, AXI4-Lite shift hold
=====================================================================

The layout was rebuilt from the floorplan by the flow of commit 381c600 (the
power grid of run ir-1 and the shift hold repair that starts the AXI4-Lite
inputs 15 ps sooner after routing) and judged by the whole sign-off with the
configuration of commit b3bc12e, whose rebuilt check compares the hand-off
views. The run was recorded (``--record``), which wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  ir           drop/VDD 0.93614 %, drop/VSS 0.92557 % (at most 2.5)
   PASS  slack        setup/func/SS 0.005424 ns, hold/shift/FF 0.008897 ns
   PASS  clocks       slew/func/TT 59.322 ps (at most 60)
   FAIL  electrical   slew/func/SS: 24 pins over; worst
                      g_lane[2].u_lane.u_fifo.row[19].word[13]$_DFF_P_/SE
                      0.3254 ns (at most 0.32)
   FAIL  slack, clocks, ir, record: their pending rows no longer fail

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - static drop, VDD / VSS
     - 4.38 / 4.76%
     - 0.94 / 0.93%
   * - setup slack, func SS / FF
     - +12.5 / +116 ps
     - +5.4 / +114 ps
   * - hold slack, func SS / FF
     - +32.1 / +9.3 ps
     - +35.8 / +10.0 ps
   * - hold slack, shift FF
     - -3.9 ps
     - +8.9 ps
   * - clock-pin slew at TT
     - 65.4 ps
     - 59.3 ps
   * - pins over the slew limit at SS
     - 1
     - 24
   * - ``cfg_clk`` against ``core_clk`` at SS (plan 80 ps)
     - 112.8 ps
     - 91.4 ps
   * - placed cells, router violations
     - 46,532, 0
     - 46,627, 0

The worst setup path is now a Gray-bus bit of lane 2 against its 220 ps
bound (+5.4 ps). The 24 slew misses are the scan enables of one leaf of the
``scan_en`` tree, a BUFx4f driving 32 enables spread over 80 um of the lane 2
FIFO. The router's timer read 207 ps at the worst of them and 37 ps at the
leaf's input, where the open timer that sign-off runs, given the same
parasitics, reads 325 and 160 ps. The flow's own reports therefore never
showed the miss, and the tree is kept out of repair anyway. The next run
gives each leaf 16 enables, which halves its wire.

The project's own checks on this layout all passed but the plan's balance
of ``cfg_clk`` against ``core_clk`` (91.4 ps against 80 ps at SS). The
scan shift simulation passed on all 16 chains, and the four-state check
passed on the RTL and on the routed netlist.
