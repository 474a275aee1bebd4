cts-2: the cfg_clk corner and the scan shift aim of the fwd_clk registers
=========================================================================

The plan's balance of ``cfg_clk`` against ``core_clk`` (every ``cfg_clk``
register clocked within 80 ps of every ``core_clk`` register) missed at SS in
release 1.0 (run signoff-12):

.. code-block:: text

   core_clk  6893 registers  latency   294.9 to   326.4 ps  skew   31.4 ps
   cfg_clk    316 registers  latency   356.6 to   400.0 ps  skew   43.4 ps
   FAIL cfg_clk against core_clk: 105.0 ps over the limit of 80.0
   FAIL cfg_clk port registers: 29.6 ps from the mean (project's 30 ps, aim 20 ps)

The three earlier attempts (run record cts-1) changed the divider or the
reset synchronizer. The spread came from placement instead: the ``cfg_clk``
registers stood over 80 by 120 um of the east side, the lane status clear
registers beside the lanes 180 um away, and the latest, an AXI4-Lite read
data register, 90 um from the ``axil_`` pins behind a heavily loaded branch
of the ``cfg_clk`` tree. The tree builder then balanced a wide tree of 316
sinks.

Placement now holds the ``cfg_clk`` domain in the corner east of the grid and
below the east band (``flow/place.tcl``): the registers behind the ``cfg_clk``
mux, found from the mux through clock gates and buffers, and the logic within
three cells of them. The region is 42 by 40 um and the domain fills 14% of
it. The ``cfg_clk`` tree that the tree builder makes from the mux then
spreads only in the corner. The floorplan check holds every ``cfg_clk``
register to the corner and rejects a register moved out of it.

Every build below ran at 8 threads from the placement of build r20, which
a clean checkout of the flow reproduces. Figures are from the project's clock
report and lane margin script and from the sign-off's timing (``--only
corners,parasitics,slack,clocks,electrical``) on the final layout.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - ``cfg_clk`` against ``core_clk``, SS / FF
     - ``cfg_clk`` port registers from their mean, SS
     - sign-off setup / hold
     - worst lane setup margin, SS
   * - r20
     - ``cfg_clk`` corner
     - 57.0 / 32.3 ps
     - 2.8 ps
     - 11.0 / 9.5 ps; electrical fails (slew 320.6 ps on a ``scan_en`` net)
     - 57.1 ps
   * - r21
     - as r20, without moving the ``cfg_clk`` reset synchronizer at the tree
       stage, since placement keeps it in the corner
     - 43.6 / 35.7 ps
     - 2.8 ps
     - not run
     - not measured
   * - r23
     - as r21, ``scan_en`` trunk nets split where their buffers spread
     - 50.3 / 38.5 ps
     - 1.6 ps
     - 2.7 / 9.5 ps
     - 43.3 ps
   * - r24
     - as r23, ``fwd_clk`` registers aimed in shift at the lanes' ``core_clk``
       registers
     - 50.7 / 39.3 ps
     - 1.6 ps
     - 0.9 / -8.7 ps (fails)
     - 97.6 ps
   * - r25
     - aim 25 ps after them
     - 49.7 / 38.4 ps
     - 1.5 ps
     - 5.5 / 9.0 ps
     - 75.5 ps
   * - r26
     - aim 37 ps after them
     - 49.8 / 38.3 ps
     - 1.6 ps
     - 7.2 / 9.4 ps
     - 64.9 ps

In r20 the ``cfg_clk`` registers were clocked within 4.3 ps of each other at
SS, the balance came to 57.0 ps, and the port registers to 2.8 ps from their
mean. The electrical check failed on one ``scan_en`` tree net: its 16
buffers, grouped in the order of the scan path, stood over 85 by 97 um, and
the far ones saw 320.6 ps against 320 ps. Splitting test enable nets now
counts the tree buffers as loads (r23).

The lane FIFOs' Gray buses took the thinnest setup margins. They run both
ways between the ``fwd_clk`` registers and the lanes' own ``core_clk``
registers, and the scan shift hold buffers on them count against their
220 ps bound in the functional mode. In shift the domains' ``scan_clk``
branches part at the pin, so a bus needs hold buffers for the OCV of two
whole trees and for the lag between them, and the side that is clocked later
pays the lag. With the ``fwd_clk`` registers aimed 50 ps after the mean of
all ``core_clk`` registers (r23), lane 2's read pointer registers were
clocked 128 ps before its synchronizer at SS in shift, five hold buffers
followed, and the read pointer's bus kept 2.7 ps of its bound:

.. code-block:: text

   g_lane[2].u_lane.u_fifo.read_gray[3]/QN   60.2   60.2
   _54646_/Y (INVx2)                           7.8   68.0
   hold20834 .. hold20838 (5 x BUFx2)        133.0  200.9
   u_read_sync.meta[3]/D                             200.9
   max_delay 220.0, setup -16.4                      203.6   slack 2.7

Aiming at the lanes' mean itself (r24) moved the lag to the other side: the
write pointer's bus missed hold by 8.7 ps at FF in shift, because after
routing the ECO stage's own extraction read it 19 ps better than the
sign-off's. The aims of 25 and 37 ps left both buses met, and r26 has the
better worst margin: 5.9 ps on the write pointer's bus and 10.8 ps on the
read pointer's at SS in the layout tool's timer, and 7.2 ps in the
sign-off's.
The thin margin is structural: at FF the hold buffers for two trees' OCV
take about 110 ps of the bound at SS. r26's flow is kept.

Not checked on these builds: the sign-off's other checks, which the clean
checkout of the flow runs (run signoff-13).
