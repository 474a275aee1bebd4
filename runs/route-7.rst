route-7: M6 straps at 10.8 um, and detailed routing ends clean in one call
=========================================================================

The trial route of run freeze-1 stopped with 289 violations, and the route
of the first release 2.0 flow with both modes in its repair (run route-4,
commit 43ef571 before its second call) with 350:

.. code-block:: text

   [INFO GRT-9011] Tightest area (82.1, 2.3) (84.4, 4.6) um: 134% of what detailed
                   routing can fill; 15.5% of the die is above 100%.
   [WARNING DRT-9910] 350 violations are left after 4 rounds; this call does not close the route.
   Violations left: 158 Short on M6, 52 Lef58EolKeepOut on M6, 31 DeadEnd,
                    19 Lef58SpacingEndOfLine on M6, 18 Cut Spacing on V6, ...
     13 at ( 82.26 6.72 ) - ( 83.63 7.20 ): more nets than tracks
     11 at ( 149.65 8.83 ) - ( 151.24 10.02 ): more nets than tracks

The violations lie at the bottom ends of the two pin channels, at grid bank
2's pin edge (x = 82.4 um) and bank 8's (x = 151.1 um), within 30 um of the
south edge: 236 of 319 on M6. The nets there are grid read data (the banks'
``rd_out`` pins into the bank mux and the ``read_data`` registers) and the
bank mux's own nets.

Cause
-----

Each grid macro has its 525 pins on one edge at a pitch of 0.16 um, with the
256 read data pins in the bottom 41 um. The bottom row of banks stands on the
south edge, so the read data of five pin edges (banks 0, 2, 8, 4 and 6) lies
within 43 um of it, and placement pulls the bank mux and most ``read_data``
registers into the bottom ends of the pin channels (175 of the 256
``read_data`` registers below y = 40 um in the channels at 70 to 82 um and
151 to 163 um, run signoff-18). Each data bit joins
pins in three columns, so its wires cross banks 2 and 8. The macros block M1
to M4, so those crossings have M6 alone, and the power grid took 12% of M6
with straps of 0.288 um in pairs every 5.4 um. M6 was 33.5% used against 8
to 18% for the other layers. The clock gates beside the pins stand at the top
of each pin edge and are not involved; the macros' halos and pin access were
not the limit either, since the violations lie on M6 above the pins.

The router's first call ends after four rounds when the violations fall
slowly. With a time limit it still stops there (363 left, run route-5); a
second call then went on to 0 in 62 s (run route-6). Release 1.1's layout had
the same tightest area at 131% and its one call went on to 0 after twelve
rounds.

Fix
---

The core grid's M6 straps stand at 10.8 um instead of 5.4 um (commit
2eb5804). M5 straps at 5.4 um and M7 at 10.8 um stay, and the M8 and M9 mesh
is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - M6 at 5.4 um (route-4)
     - M6 at 10.8 um (route-7)
   * - M6 capacity, global route
     - 1,429,885
     - 1,556,762
   * - tightest area
     - 134% at (82.1, 2.3) um
     - 128% at (82.1, 5.7) um
   * - die above 100%
     - 15.1%
     - 11.3%
   * - detailed routing, first call
     - 350 violations after 4 rounds
     - 0, 38 s
   * - static IR drop, VDD / VSS (sign-off)
     - 0.46% / 0.50% (run signoff-18)
     - 0.60% / 0.57% (limit 2.5%)

Run route-7 was made in a scratch build of commit d4a2b58 with the pitch
changed, through the sign-off's grid and IR checks (both passed). In the
flow's own build at commit 2eb5804 the one call ended at 0 after 16 rounds
in 33 s, and the second call was taken out again.
