cts-4: the clock tree on the placement of run place-3
=====================================================

The clock tree stage of run cts-3 was run on the placement of run place-3
(commit 82d33f3, 4 threads, 72 s for the stage with its shift repair and its
clock report). The register tree is built with the 15 macro gates' clock pins
off it, and each gate then joins the parent net of the register leaf nearest
its macro, below a net of height one. No macro pin led the registers' mean, so
no gate's branch was padded.

The stage's report
------------------

Run cts-3 judged the tree on wires estimated from the placement and failed
``core_clk`` insertion at 359.7 ps. The same estimate on this tree read 332.8
to 377.7 ps, while the tree stage's own timer read the registers at 281.3 to
306.1 ps. The difference lay in the estimate: the report's session took the
layers' own resistance and capacitance, where the layout sessions estimate
from the kit's extraction rules, and on one leaf net the report saw 27.7 fF
where the stage saw 11.8 fF. With the rules, the placement estimate read
258.6 to 298.1 ps, which is about 40 ps earlier than a global route of the
same tree. Release 1.1's tree moved from 289.7 ps at this stage to 310.6 ps
on the routed layout, so neither estimate stands for the routed tree. The
stage's report now routes the tree globally in its own session and reads its
wires with the extraction rules, which takes 15 s a corner (commit 82d33f3).

.. code-block:: text

   ss core_clk every sink        7429  latency   304.4 to   339.5 ps  skew   35.1 ps
   ss core_clk registers         7414  latency   304.4 to   337.3 ps  skew   32.9 ps
   ss core_clk macro clock pins    15  latency   310.9 to   339.5 ps  skew   28.6 ps
   ss cfg_clk  registers          316  latency   326.6 to   330.6 ps  skew    4.1 ps
   ss fwd_clk  registers         5112  latency   192.0 to   206.5 ps  skew   14.4 ps
   ff core_clk every sink        7429  latency   175.5 to   206.1 ps  skew   30.6 ps
   ff core_clk registers         7414  latency   175.5 to   204.7 ps  skew   29.1 ps
   ff core_clk macro clock pins    15  latency   184.9 to   206.1 ps  skew   21.2 ps

The tree meets the limits of 350 ps and 80 ps with every sink counted, and
the aims of 340 ps and 70 ps, on a global route. The macro pins lie among the
registers except grid bank 2's, which arrives 2.2 ps after the latest
register at SS (1.4 ps at FF) and sets the insertion over every sink. The ``cfg_clk`` divider is
excluded, with the sign-off's offset entry as its reason.

.. list-table:: Macro clock pins, arrival and the gate's lead on the pin (ps)
   :header-rows: 1

   * - pin
     - SS
     - lead, SS
     - FF
     - lead, FF
   * - egress FIFO 0
     - 310.9
     - 41.4
     - 184.9
     - 21.7
   * - egress FIFO 1
     - 316.5
     - 39.0
     - 189.4
     - 20.2
   * - grid bank 0
     - 339.1
     - 42.3
     - 205.8
     - 22.5
   * - grid bank 1
     - 331.6
     - 40.2
     - 201.8
     - 21.2
   * - grid bank 2
     - 339.5
     - 42.4
     - 206.1
     - 22.6
   * - grid bank 3
     - 336.2
     - 41.2
     - 202.7
     - 21.7
   * - grid bank 4
     - 323.8
     - 40.9
     - 191.7
     - 21.4
   * - grid bank 5
     - 321.4
     - 40.0
     - 187.2
     - 20.5
   * - grid bank 6
     - 321.5
     - 39.8
     - 191.2
     - 20.4
   * - grid bank 7
     - 321.2
     - 37.4
     - 191.1
     - 19.6
   * - grid bank 8
     - 323.3
     - 41.0
     - 191.4
     - 21.4
   * - section queue high, read / write
     - 329.7 / 329.9
     - 38.8 / 39.1
     - 196.0 / 196.1
     - 20.2 / 20.4
   * - section queue low, read / write
     - 326.2 / 326.0
     - 40.1 / 39.8
     - 194.0 / 194.0
     - 20.7 / 20.6

Catch cases
-----------

The case that the plan names, grid bank 4's gate left on the tree builder's
own branch (``make cts_catches``), is not caught. The builder puts a BUFx12f
between the gate and its pin and balances that branch with the registers,
and the pin arrives at 326.6 ps at SS among registers at 304.4 to 337.3 ps.
The report passes it, so the target fails and stays as a listed miss. The
failure that design review R2-02 feared, a gate's pin far ahead of the
registers, did not occur on this builder. A gate moved from its leaf's parent
net to a trunk net, as grid bank 5's leaf hung in release 1.2, is caught
(``make cts_trunk_catches``):

.. code-block:: text

   ss FAIL core_clk skew: 128.6 ps over the limit of 80.0, earliest u_grid_memory.g_bank[4].u_sram.u_macro/clk at 211.0 ps, latest u_grid_memory.g_bank[2].u_sram.u_macro/clk at 339.5 ps
   the clock report rejected grid bank 4's gate on a trunk net

Timing on the tree
------------------

``make cts_macro_paths`` reads the functional mode on the same database and
wires, setup at SS and hold at FF. Every macro gate's enable and every path
into and out of a macro meets:

.. list-table:: Slack in ps, functional mode
   :header-rows: 1

   * - item
     - setup, SS
     - hold, FF
   * - enables of the grid banks' gates
     - +93.7 (bank 0) to +257.6 (bank 2)
     - +118.0 to +152.9
   * - read enables of the register files' gates
     - +171.7, +168.5
     - +132.0, +131.1
   * - write enables of the register files' gates
     - +471.7, +469.5
     - +124.4, +124.5
   * - enables of the egress macros' gates
     - +229.6, +239.8
     - +105.4, +131.7
   * - into the grid banks
     - +118.7 (bank 6 address) to +266.8
     - +17.5 to +31.5
   * - out of the grid banks
     - +95.7 (bank 5 to the read register) to +172.5
     - +211.3 to +223.1
   * - into and out of the register files
     - +166.1, +168.3; +484.2, +547.0
     - +15.6, +18.2; +175.5, +180.0
   * - into and out of the egress macros
     - +251.4, +316.6; +481.6, +502.4
     - +18.6, +21.4; +186.3, +192.9

No enable needs design review P-02's fallback, so the RTL is unchanged.

The worst path of each clock at SS is ``fwd_clk`` +24.9 ps (a lane 0 input
to its capture register) and ``cfg_clk`` +106.2 ps. ``core_clk`` misses by
219.7 ps from ``up_tready`` to ``u_egress_fifo.up_tdata[54]``. Hold repair in
scan shift, which runs after the functional repair, put eight hold buffers
on ``up_tready`` ahead of its fanout of 64 registers. In shift the input's
reference register is a ``cfg_clk`` register at 280.0 ps at FF and its
capture registers stand at 325.5 ps, while in the functional mode the
reference is at 328.0 ps at SS and the capture registers at about 273 ps.
Release 1.1's clock tree database read the same path at -65.3 ps with the same
script, and its routing repair closed it. At FF the worst hold is ``core_clk``
+9.5 ps, ``cfg_clk`` +13.9 ps and ``fwd_clk`` +9.3 ps, all on scan inputs.

The tree stage's own timer, with the placement estimate, read after its
functional repair: ``core_clk`` setup +21.8 ps at SS and hold +11.9 ps at
FF, before the scan shift repair. The stage holds 51,196 cells and 6,938 taps
at 60% utilization, against 47,335 cells in release 1.1's tree stage.

Not run: routing, extraction and the sign-off, which take the next step of
release 2.0.
