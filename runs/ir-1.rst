ir-1: power grid for the east band's register files
===================================================

Run signoff-1 failed the static drop with 4.38% on VDD and 4.76% on VSS
against 2.5%. The register files draw 7.28 mW each in that analysis (their
Liberty power at the workload's activity, 6.08 mW, plus the specification's
1.2 mW), on 8.4 by 33.6 um, and the grid macros 6.6 mW each. The macros carry
83 of the 94 mW. The analysis reported:

.. code-block:: text

   u_section_queue.u_record_low.u_macro   VDD  30.6 mV
   cells beside it, west of the halo       VDD  21.2 mV
   u_section_queue.u_record_high.u_macro  VSS  33.3 mV
   grid macros                             VDD   7.3 to 11.8 mV
   average over every terminal             VDD   5.6 mV

Two causes were read from the solver's segment currents. About 9 mV lay
between the register file and its neighbours, because the only VDD strap
on M7 near it stands west of the macro, and the current ran sideways into it
on the 0.288 um M6 straps. The other 21 mV lay in the mesh between the
bumps and the east band: M8 and M9 had one 1.6 um strap a net every 21.6 um,
and the nearest bump of each net stands 20 to 45 um from the register files.

Each candidate grid was put on a copy of the routed layout of signoff-1 with
its signal wires removed, and solved by the same static analysis that the
sign-off runs, with the same instance powers and with the feed points that
``scripts/power_sources.py`` derives from the new M9 straps. The first row
repeats signoff-1 this way.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - signoff-1's grid
     - 4.43%
     - 4.57%
   * - M7 at 2.16 um over the register files and egress macros
     - 3.08%
     - 2.87%
   * - M8 and M9 at 10.8 um
     - 3.32%
     - 3.08%
   * - both of the above
     - 2.27%
     - 1.83%
   * - both, with M6 at 1.62 um over the east macros as well
     - 2.34%
     - 1.82%
   * - M8 and M9 at 5.4 um
     - 2.14%
     - 2.28%
   * - M8 and M9 at 5.4 um, M7 over the register files and egress macros
     - 0.90%
     - 0.92%
   * - M8 and M9 at 5.4 um, M7 over the register files only
     - 0.94%
     - 0.92%

The flow takes the last row: the M8 and M9 mesh at 5.4 um (no signal uses
those layers) and M7 straps at 2.16 um over the register files alone. With
M7 over the egress macros as well, the placement lost 57 ps of ``core_clk``
slack and the tree stage ended 26.9 ps short on the U-plane output
registers, whose pins sit east of those macros. Denser M6 did not help.
The figures of the whole sign-off on the rebuilt layout are in its own run
record.
