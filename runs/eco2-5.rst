Run eco2-5: the leaf stays on the trunk
=======================================

Run eco2-4 put ICGx5 in place of grid bank 5's leaf, whose clock pin of 2.1 fF
loads the trunk less than the BUFx12f did. On the final parasitics the latest
``core_clk`` register still came 2.9 ps later than in release 1.2 (349.7 ps
against 346.8 ps), and bank 5's pin 29.6 ps later. The trunk net had been
routed anew because its pins changed, and its wire grew from 90.9 um to 101.8
um of double-spaced metal:

::

   eco1 clknet_3_2__f_core_clk_root loads 4 wire 90.894 um ndr CTS_NDR_0
   eco2 clknet_3_2__f_core_clk_root loads 4 wire 101.808 um ndr CTS_NDR_0

Where the parent net feeds more than 1,000 register clock pins (bank 5 alone)
the leaf now stays on the trunk and drives an ICGx8DC alone, so the trunk
keeps its pins, load and wires. The ECO layout's own checks then read:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - run eco2-4
     - this run
   * - ``core_clk`` insertion, SS
     - 346.8 ps
     - 349.7 ps
     - 346.8 ps
   * - bank 5 clock pin, SS / FF
     - 183.6 / 108.3 ps
     - +29.6 / +16.0 ps
     - +28.0 / +16.3 ps
   * - other 14 macro clock pins, SS
     -
     - -4.1 to +10.0 ps
     - -5.5 to +8.6 ps
   * - register file read enables at the gate, SS
     -
     - +2.0, +6.5 ps (router's extraction)
     - see signoff-15

Bank 5's path is now the leaf with 6.6 fF (26.5 ps), the gate (32.9 ps) and
8.7 um of wire to the pin (6.9 ps), since the legalizer put the gate 10.5 um
from the pin. No gate is as fast as a BUFx12f with a clock pin as light, so
the 10 ps bound stays missed at bank 5, which remains the earliest macro clock
by about 96 ps. It stands on the pending list. Four attempts are recorded:
ICGx5 at every BUFx6f leaf (eco2-3), ICGx8DC in the leaf's place (eco2-4,
insertion 352.2 ps), ICGx5 in the leaf's place (eco2-4, +29.6 ps) and the
leaf kept (this run, +28.0 ps).
