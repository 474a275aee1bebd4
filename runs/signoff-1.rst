signoff-1: first whole sign-off of the routed layout
====================================================

The layout was built from synthesis to GDS and views by the committed flow
(commit b5b3751: library-cell clock muxes, a buffer at every port, the test
enable trees, dense straps over the east-band macros, a gap between
back-to-back grid columns) and judged by the whole sign-off with the bump
feed points of ``signoff/power_sources.toml``. An earlier whole run on a
layout from before these changes had failed structure, crossings, equiv,
rtl, power and ir on a netlist name clash of the scan_en tree, 25 ports
without a buffer, 91 clock-gate test-enable pins over the slew limit and a
6.1% static drop.

.. code-block:: text

   PASS  lock design bench coverage mutants gatesim size equiv rtl structure
         crossings placement macros grid routing lvs drc power corners
         parasitics sdc constrained exceptions goals
   FAIL  slack        hold/shift/FF: -0.003947 ns, axil_araddr[7] to
                      u_cfg_regs.read_word[5]; 14 of 26230 endpoints miss
   FAIL  electrical   slew/func/SS: worst scan_enable_split12252/A 0.3335 ns
   FAIL  clocks       slew/func/TT: 65.39 ps (at most 60); 1 of 11758 pins
   FAIL  ir           drop/VDD: 4.378 %, drop/VSS: 4.7554 % (at most 2.5)
   ERROR record       runs/signoff.csv has no row for fhc_slice

.. list-table::
   :header-rows: 1

   * - figure
     - before the fixes
     - signoff-1
   * - setup slack, func SS / FF
     - +2.6 / +111 ps
     - +12.5 / +116 ps
   * - hold slack, func SS / FF
     - +40.3 / +12.0 ps
     - +32.1 / +9.3 ps
   * - hold slack, shift FF
     - -28.4 ps
     - -3.9 ps
   * - pins over the slew limit
     - 91
     - 1
   * - static drop, VDD / VSS
     - 6.12 / 5.54%
     - 4.38 / 4.76%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The drop concentrates at the section queue's two register files on the east
edge (30.6 and 33.3 mV against 17.5 mV allowed); elsewhere it stays under
17 mV. Dense M5 straps over the east-band macros moved it by less than 1 mV,
so the cause is the current rather than the straps: the sign-off adds each
macro's Liberty power, about 3.1 mW, to the specification's 1.2 mW for a
register file. Bumps nearer the register files or a wider M6 and M7 over the
east band are the next step. The remaining slack and slew misses are single
pins for the ECO stage. All four are in the pending list.

The project's own checks on the same layout (``make measure``):

.. code-block:: text

   PASS core_clk insertion: 326.5 ps within 350.0      (skew 58.4 ps)
   PASS cfg_clk insertion: 381.0 ps within 420.0
   PASS fwd_clk insertion: 216.1 ps within 350.0       (lane capture skew 5 to 14 ps)
   FAIL cfg_clk against core_clk: 112.8 ps over the limit of 80.0   (SS; FF passes)
   PASS Gray-bus spread, every lane FIFO: at most 56.3 ps (SS), 25.7 ps (FF)
   PASS lane margins: setup and hold met inside the window on every lane
   PASS scan shift, load, capture and unload through all 16 chains
