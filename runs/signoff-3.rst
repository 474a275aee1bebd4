signoff-3: scan enable leaves of 16
===================================

The layout was rebuilt from placement with ``scan_en`` tree leaves of 16
enables (commit 2633a71) and judged by the whole sign-off, recorded.

.. code-block:: text

   PASS  electrical   no pin over its slew or capacitance limit
   FAIL  slack        setup/func/SS: -0.010963 ns (at least 0), cfg_phase to
                      u_clock_reset.cfg_divider$_DFF_P_/D; 1 of 26230
                      endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - pins over the slew limit at SS
     - 24
     - 0
   * - setup slack, func SS
     - +5.4 ps (Gray bus)
     - -11.0 ps (``cfg_phase``)
   * - hold slack, func FF / shift FF
     - +10.0 / +8.9 ps
     - +10.8 / +7.9 ps
   * - ``cfg_clk`` against ``core_clk`` at SS (plan 80 ps)
     - 91.4 ps
     - 80.4 ps
   * - static drop, VDD / VSS
     - 0.94 / 0.93%
     - 0.94% at worst

The new placement moved the ``cfg_phase`` path, which runs 337 um from its
pin below the lane band to the ``cfg_clk`` divider, to -11.0 ps. The flow's
own timer read it at +2.3 ps, and the routed repair, asked for 10 ps of
setup margin in a trial, found nothing to gain: the path is three 12x
buffers and the wire. The sign-off counts the budget from its register
nearest the mean arrival, 17 ps later than the flow's session. The next run
moves the ``cfg_phase`` pin to the west end of the AXI4-Lite group, about
95 um nearer the divider.
