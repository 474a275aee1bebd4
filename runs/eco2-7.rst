Run eco2-7: ECO timing against the sign-off, bank 5's hold, and the revised build
==============================================================================

Release 1.3 (runs eco2-6 and signoff-15) read the register files' read enables at +0.9 and +6.7 ps at their
gates in the ECO session and at +30.8 and +35.1 ps in the sign-off. Its setup repair followed the ECO
session's figure and placed 31 buffers. This run finds the cause, reads the hold into grid bank 5 on release
1.2's layout before bank 5's clock is moved, and records the first revised build.

Correlation on release 1.3's layout
-----------------------------------

Release 1.3's final layout was timed at SS in the router with each input of the two sessions changed in turn,
and compared with the sign-off's own timer on its libraries and parasitics (release 1.3's sign-off folder of
run signoff-15). The read enable of the low register file:

.. list-table::
   :header-rows: 1

   * - timer
     - libraries
     - parasitics
     - corners in the session
     - read enable, low (ps)
     - read enable, high (ps)
   * - router (the ECO session of release 1.3)
     - kit
     - router's extraction
     - SS and FF
     - +0.8
     - +6.8
   * - router
     - kit
     - router's extraction
     - SS
     - +0.8
     - +6.8
   * - router
     - sign-off's
     - router's extraction
     - SS
     - +0.8
     - +6.8
   * - router
     - sign-off's
     - sign-off's
     - SS
     - +19.9
     - +25.2
   * - router, gate inputs one by one
     - kit
     - sign-off's
     - SS
     - +30.7
     - +35.1
   * - open timer
     - kit
     - sign-off's
     - SS
     - +30.8
     - +35.1
   * - sign-off
     - sign-off's
     - sign-off's
     - SS
     - +30.8
     - +35.1

The sign-off's copy of the sequential Liberty (the clock gates' CLK to GCLK arc without its condition) moves
nothing, and neither does the second corner in the session at SS. Common path pessimism removal is on in both
timers and gives the same credit (22.4 ps on the low read enable's path). The 30 ps come from two causes:

- The router's own extraction reads 5 to 30% more wire capacitance than the open extractor that the sign-off
  runs, with the kit's cut resistance, on the same layout (2.17 against 1.93 fF, 7.02 against 6.31 fF on nets
  of the read enable's path). That costs the read enables 19 ps.
- The router times the inputs of a gate that carry one signal as switching together, which slowed the
  AO33x2 and OA331x2 stages of the enable's path by about 5 ps each (59.0 against 53.8 ps on a table value of
  51.3 ps). The sign-off's timer takes them one by one. That costs 11 ps.

With the sign-off's parasitics and the inputs timed one by one, the router reads within 1 ps of the sign-off
on every class at both corners. Worst path of each class, ECO session against sign-off:

.. list-table::
   :header-rows: 1

   * - class, corner
     - release 1.3's ECO session
     - largest difference
     - revised session
     - largest difference
     - sign-off
   * - enables at the gates, setup SS
     - +0.8
     - 30.0
     - +30.7
     - 0.4
     - +30.8
   * - into the macros, setup SS
     - +9.9
     - 30.3
     - +40.1
     - 0.4
     - +40.2
   * - out of the macros, setup SS
     - +111.7
     - 7.1
     - +110.6
     - 0.3
     - +110.4
   * - register paths, setup SS (200 worst ends)
     - +0.8
     - 30.3
     - +7.2
     - 0.9
     - +7.2
   * - enables at the gates, hold FF
     - +118.0
     - 7.3
     - +112.6
     - 0.3
     - +112.6
   * - into the macros, hold FF
     - +17.1
     - 3.9
     - +15.8
     - 0.1
     - +15.7
   * - out of the macros, hold FF
     - +168.3
     - 19.0
     - +178.8
     - 0.1
     - +178.8
   * - register paths, hold FF (200 worst ends)
     - +10.4
     - 3.9
     - +9.1
     - 0.1
     - +9.0

Slacks in ps; a difference is the largest over the paths of the class, each class's worst path by macro or
gate. At FF the two-corner session read the hold out of the macros 10.5 ps low, as the slow corner's clock
latency leaks into the fast one there. In scan shift the revised session reads within 0.3 ps at FF and 0.5 ps
at SS on hold.

The revised ECO therefore routes without repair, extracts the routed layout with the open extractor exactly
as the hand-off and the sign-off do, and repairs in sessions of one corner each on those parasitics with the
gate inputs timed one by one (a setting kept with the tools). The margin is 5 ps for setup and for hold.

Clock report with the macro pins
--------------------------------

The clock report now counts the 15 macro clock pins in ``core_clk``'s
insertion and skew and names the ``cfg_clk`` divider as excluded. Run on
release 1.3's final layout at SS it fails, as it must:

::

   core_clk excluded u_clock_reset.cfg_divider$_DFF_P_/CLK  latency 69.0 ps  the cfg_clk divider, source of the cfg_clk tree on its own early branch (offset entry of the sign-off)
   core_clk every sink        7429  latency   211.6 to   346.8 ps  skew  135.2 ps  earliest u_grid_memory.g_bank[5].u_sram.u_macro/clk  latest u_section_queue.g_list[5].arrival[8]$_DFF_P_/CLK
   core_clk registers         7414  latency   282.8 to   346.8 ps  skew   64.0 ps
   core_clk macro clock pins    15  latency   211.6 to   325.9 ps  skew  114.3 ps
   FAIL core_clk skew: 135.2 ps over the limit of 80.0
   RESULT FAIL 1

On the frozen layouts it prints the same figure as a miss of that release and
passes: 134.6 ps at SS and 81.6 ps at FF on release 1.1, and 163.2 ps and
92.7 ps on release 1.2 (``MISS core_clk skew: 163.2 ps over the limit of
80.0, frozen layout of release 1.2``). Release 1.3's FF figure is 76.5 ps. The
report earlier found only 13 macro pins, since the timer does not list the
register files' ``wclk`` pins among register clock pins; it now finds all 15
on the macros themselves. The divider arrives at 69.0 ps at SS, so counting
it would give 277.8 ps of skew on releases 1.2 and 1.3.

Hold into grid bank 5 before the move
-------------------------------------

Every input pin of bank 5 on release 1.2's layout, on the open extractor's parasitics, sign-off libraries:

.. list-table::
   :header-rows: 1

   * - reading
     - release 1.2, func
     - release 1.2, shift
     - release 1.3, func
   * - bank 5 clock pin, SS / FF (ps)
     - 184.8 / 109.0
     - 399.8 / 242.9
     - 212.7 / 125.2
   * - least hold at FF over the 258 timed inputs
     - +61.6 (``wd_in[97]``)
     - +61.6
     - +45.4
   * - inputs under +70 / +80 / +100 ps at FF
     - 22 / 38 / 83
     - 22 / 38 / 83
     -
   * - least setup at SS into bank 5
     - +156.2
     -
     - +143.8
   * - least setup at SS out of bank 5
     - +321.4
     -
     - +293.4

The eight top bits of ``wd_in`` are tied and have no timing. In shift the macro takes ``scan_clk`` through the
same tree, so the hold figures are those of the functional mode. The branch between the leaf and the gate
was tried at placement with pairs of small buffers. The pair BUFx2 (LVT) then BUFx2 (RVT) gave 273.4 ps at
SS and 155.1 ps at FF, a ratio of 0.48 from SS to FF, against the gate's 0.58. With that ratio the skew over
every sink (latest register 346.8 ps) and the hold into bank 5 (+45.4 ps in release 1.3, less the FF move)
leave equal room at about 274 ps: 73 ps of skew against 80, and about +15 ps of hold against the design's
+9.0 ps, so no hold repair is needed at bank 5.

Revised build
-------------

The build places the two buffers next to the leaf (the legalizer put them at 160.4 and 160.7 um in the row
of the leaf, beside bank 5's clock pin at 163.1 um), routes the changed nets, and repairs on the open
extractor's parasitics. Figures of the revised ECO session:

.. list-table::
   :header-rows: 1

   * - step
     - cells added
     - read enables, setup SS (low, high)
     - design setup SS
     - design hold FF, func and shift
   * - routed, before repair
     - 17
     - -25.8, -23.6
     - -25.8
     - +6.8
   * - setup repair, first round
     - 11
     - +4.8, +7.8
     - +4.8
     - +6.8
   * - setup repair, second round
     - 1
     - +10.8, +13.0
     - +7.2
     - +6.8
   * - hold repair at FF (func, shift) and SS (shift)
     - 0
     -
     -
     -

Its sign-off gave every item a pass except the ECO's bound on moved cells: 5
cells of release 1.2 had moved by one or two sites (54 to 108 nm), in the
rows where the setup repair put its buffers. Repair legalizes its own buffers
as it goes and may push unfixed neighbours aside, and the ECO had held the
cells firm only for the legalization after it. The second build holds every
placed cell firm from before the repair. Its setup repair then places 11 and
1 buffers in the two rounds, the read enables reach +10.8 and +13.0 ps in the
ECO session, and no cell moves. The figures below are the second build's.

The first attempt at hold repair kept the router's own padding for coupling, which comes with any margin of
0 or more, and placed 328 buffers at FF in the functional mode and 352 in shift on paths that meet hold by
6.8 ps or more here. The repair now adds the 5 ps margin as hold uncertainty and runs with a margin just under
0, which turns the padding off; it then finds nothing to repair. That attempt also put hold buffers on the
lane FIFO Gray buses in shift. The shift sessions keep the buses' functional bound, as the frozen shift
repair does.

The least hold at FF is now +6.8 ps, on the scan input of ``u_section_queue.slot_previous[99]``, against
+9.0 ps in release 1.3 and +12.5 ps in release 1.2. Its capture register hangs under a leaf whose parent net
now drives a register file's gate in place of a buffer, and its clock arrives 5.5 ps later; release 1.3's hold
repair on the router's extraction had put a buffer on that path. The sign-off asks for 0 ps with its 10 ps of
hold uncertainty.

Bank 5 after the build (own clock report and ECO session):

.. list-table::
   :header-rows: 1

   * - reading
     - release 1.3
     - revised
   * - bank 5 clock pin SS / FF (ps)
     - 211.6 / 124.6
     - 277.6 / 157.0
   * - core_clk skew over every sink, SS / FF (ps)
     - 135.2 / 76.5
     - 69.2 / 44.1
   * - core_clk insertion (ps)
     - 346.8
     - 346.8
   * - trunk net ``clknet_3_2__f_core_clk_root``
     - 90.9 um, 4 pins
     - 90.9 um, the same 4 pins
   * - hold into bank 5 at FF, func and shift (ps)
     - +45.4
     - +13.2
   * - setup into bank 5 at SS (ps)
     - +143.8
     - +228.7
   * - setup out of bank 5 at SS (ps)
     - +293.4
     - +227.6
   * - bank 5's enable at its gate, setup SS / hold FF (ps)
     - +104.9 / +199.5
     - +145.2 / +171.8

On the second build's sign-off parasitics the ECO session reads within 0.9 ps
of the sign-off on every class at SS and FF in both modes; the read enables
have +10.9 and +13.1 ps at SS in the sign-off. Bank 5's clock pin is at
278.4 ps at SS and 157.5 ps at FF there, and the paths out of bank 5 keep
+227.8 ps of setup at SS and +207.6 ps of hold at FF.

The pin arrived 4 ps later than the placement trial, since the buffers stand next to the leaf and the gate's
wire of 6.4 um stays. The other 14 macro pins stay within 8.6 ps (SS) and 6.3 ps (FF) of their release 1.2
arrival. Sign-off figures of this layout are in run signoff-16.
