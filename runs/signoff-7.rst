signoff-7: cfg_clk divider nearer the root
==========================================

Run signoff-6 passed the whole sign-off, but its ``cfg_clk`` insertion stood
0.4 ps inside the specification's 420 ps, and the ``cfg_phase`` path had
54 ps of setup in the flow's timer. The divider and the ``cfg_clk`` mux were
moved from a third to a fifth of the way from the ``core_clk`` mux to the
middle of the ``cfg_clk`` registers (commit 6f36cc9), and the layout was
rebuilt from the tree stage and judged by the whole sign-off, recorded.

.. code-block:: text

   SIGNOFF PASS fhc_slice: 29 passed; not applicable: frozen, antenna,
                levels, faults, record
   PASS  slack        setup/func/SS 0.003012 ns (Gray bus of lane 0, 220 ps
                      bound); hold/func/FF and hold/shift/FF 0.006877 ns
   PASS  clocks       slew/func/TT 34.058 ps (at most 60)
   PASS  ir           drop/VDD 0.936 %, drop/VSS 0.92743 %

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6
     - signoff-7
   * - divider clock arrival at SS
     - 81.9 ps
     - 61.0 ps
   * - ``cfg_clk`` insertion at SS
     - 419.6 ps
     - 384.9 ps
   * - ``core_clk`` insertion and skew at SS
     - 326.9 ps, 50.1 ps
     - 340.3 ps, 51.9 ps
   * - ``cfg_clk`` against ``core_clk`` at SS / FF (plan 80 ps)
     - 142.9 / 90.0 ps
     - 96.5 / 59.8 ps
   * - setup slack, func SS
     - +5.5 ps
     - +3.0 ps
   * - hold slack, func FF / shift FF
     - +10.1 / +5.3 ps
     - +6.9 / +6.9 ps
   * - Gray-bus spread at SS, worst
     - 81.0 ps
     - 64.4 ps
   * - lane margins at SS, worst setup / hold
     - 65.9 / 107.1 ps
     - 68.7 / 103.9 ps
   * - placed cells
     - 46,154
     - 46,670

Every target of the specification now keeps at least 3 ps, and the ``cfg_clk``
insertion 35 ps. The plan's balance of the two trees improved by 46 ps at SS
and passes at FF; it stays in the pending list at SS.

A trial with the divider a tenth of the way (run route-1, layout to the final
stage only) did not hold: the tree builder clocked the ``core_clk`` registers
earlier (244.1 to 284.7 ps at SS) while the ``cfg_clk`` registers moved only
5 ps, so ``cfg_clk`` against ``core_clk`` grew to 110.4 ps, and a lane 0 Gray
bus missed its 220 ps bound by 20.7 ps in the flow's own timer. The flow
stays at a fifth of the way.
