freeze-1: RTL freeze of release 2.0 and its outline
===================================================

The RTL of release 2.0 is frozen as folded in run fold-1 (commit fb5c34b),
with no change after it. The placed reading of the macro gates' enables
called for none: on the clock tree database of run cts-4 the least enable
slack is +93.7 ps at SS (grid bank 0), the register files' read enables have
+171.7 and +168.5 ps, and every path into and out of a macro meets at SS and
FF. Design review P-02's fallback is therefore not applied, and
``PENDING_ENTRIES`` stays 29 (design review R2-04).

Outline
-------

The outline follows the specification's rule from the frozen netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.x
     - release 2.0
   * - synthesized standard cells
     - 6,015.3 um2 (release 1.1)
     - 6,343.9 um2
   * - macros
     - 27,103.3 um2
     - 27,103.3 um2
   * - core at 56%, 1.25:1, whole sites and rows
     - 271.944 x 217.62 um
     - 273.24 x 218.70 um
   * - die, 2.16 um margin
     - 276.264 x 221.94 um
     - 277.56 x 223.02 um
   * - ``core_area_um2``
     - 59,180.5
     - 59,757.6
   * - ``die_area_um2``
     - 61,314.0
     - 61,901.4

The die grows by 1.0%. The floorplan check now holds the frozen core and die
as well as the rule, and still fails on its three bad inputs (a grid macro
turned and a die 1 um wider among them, two north pins exchanged, a scan
split that the chains do not follow). The sign-off configuration's goal on
``core_area_um2`` takes the new core. The locked goal on ``die_area_um2``
holds release 1.x's die, so it stands in ``signoff/pending`` with the new
figure until the lock takes the new outline.

Pins keep their edges and their order along each edge exactly as release
1.3.1's pin table gives them, which the floorplan check compares pin by pin,
and their positions follow the outline through the same queries. The bump
feed points of the drop analysis were generated again by
``scripts/power_sources.py`` from the placed layout: 21 VDD and 21 VSS bumps
on the 40 um grid, with 189 feed points each.

A trial route
-------------

The placed and clock tree databases of runs place-3 and cts-4 were routed
once with the base flow's routing stage, to see what the next step meets
(commit 82d33f3, 8 threads, 49 s). Global routing repair took ``core_clk``
from -202.2 ps to +45.7 ps at SS after detailed routing, and hold at FF to
+10.7 ps. Detailed routing left 289 violations after four rounds, 123 of them
M6 shorts, 183 over grid banks 2 and 8, where release 1.1's layout routed
clean with a similar tightest area (132% of capacity against 131%). They
stand at the pin edges of banks 2 and 8 (x = 82 to 86 um and 149 to 151 um)
below y = 20 um. The router stopped after four rounds because it judged that
violations at pins do not move. A second ``detailed_route`` call on the
routed database, from a scratch script outside the flow, went on for seven
more rounds and reached 0 violations in 2 minutes 9 s at 4 threads. Routing
and closure are not part of this run, and the flow is unchanged.

Not run: routing to a clean result, extraction, the fast corner on
extracted wires, and the sign-off.
