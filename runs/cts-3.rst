cts-3: macro clock gates on the register tree
=============================================

Release 2.0 drives each of the 15 macro clock pins from its own gate, which
placement sizes to ICGx8DC and fixes beside the pin. The clock tree stage
builds the register tree with the clock pins of these gates off the net, then
joins each gate to the parent net of the register leaf nearest its macro pin,
taking only leaves whose parent has a height of one stage (design review
R2-02). No pin led the mean of the registers by half a delay buffer, so no
branch was padded. The stage then runs the clock report over every sink at
SS and FF on its own database, with wires estimated from the placement. All
figures below are from that report, on the placement of commit 89eb2bb at
4 threads.

.. code-block:: text

   ss core_clk every sink   7429  latency 313.1 to 359.7 ps  skew 46.6 ps
   ss core_clk macro clock pins 15  latency 332.3 to 359.2 ps  skew 26.8 ps
   ss FAIL core_clk insertion: 359.7 ps over the limit of 350.0, latest
      u_egress_fifo.g_prefetch[2].data[0]$_DFF_P_/CLK at 359.7 ps
   ff core_clk every sink   7429  latency 187.0 to 234.1 ps  skew 47.1 ps

The gates lead their macro pins by 39.2 to 42.8 ps at SS and 20.6 to
22.7 ps at FF, and every macro pin lies within the span of the registers at
both corners. The stage fails on the registers themselves.

.. list-table::
   :header-rows: 1

   * - tree
     - ``core_clk`` every sink, SS
     - macro pins, SS
     - note
   * - gates joined (the flow)
     - 313.1 to 359.7 ps, skew 46.6
     - 332.3 to 359.2 ps
     - insertion fails
   * - grid bank 4's gate left on the builder's branch (``cts_catches``)
     - 275.2 to 336.5 ps, skew 61.3
     - 295.9 to 334.4 ps, bank 4 at 297.8
     - passes; ``cfg_clk`` against ``core_clk`` 105.5 ps fails
   * - all 15 gates left on the builder's branches
     - 301.5 to 359.5 ps, skew 58.0
     - 331.0 to 344.8 ps
     - a BUFx12f between each gate and its pin
   * - the flow's tree on global routes
     - 295.2 to 327.8 ps, skew 32.6
     - 304.9 to 323.0 ps
     - FF 171.5 to 204.3 ps
   * - the flow's tree, the 32 buffers that drive trunk nets as SLVT twins
     - 282.1 to 330.1 ps, skew 48.0
     - 297.9 to 323.0 ps
     - ``cfg_clk`` against ``core_clk`` 94.5 ps fails

The tree builder did not leave a gate's branch ahead of the registers. It
put a BUFx12f between each gate that it was given and the gate's macro pin,
and balanced the branch with the others, which adds about 12 ps to the
gate's lead (53 ps at SS against 41 ps on the joined gates). The catch case
therefore passes the report, so ``cts_catches`` fails. A tree that is changed
by one gate also moved its latest register by 23 ps.

The latest registers, ``u_egress_fifo.g_prefetch[2]``, are behind a gate that
the builder placed at (158, 97) um, between one of its registers at x = 79 um
and the other 65 at x = 237 to 255 um, so that a wire of 95 um runs from the
gate to its subtree (22 ps and an 86 ps transition on estimated wires). The
same branch climbs from the middle of the core east to x = 234 um and back to
x = 154 um, and also feeds grid bank 4's leaf and macro pin (359.2 ps). About
415 registers on five branches lie between 345 and 360 ps. The estimate takes
every clock wire as M5 of default width, where the upper half of the levels is
routed with double width and spacing on M6 and M7, and it reads the tree 32 ps
later at the top than the global routes do.

Two trials on the tree stopped there. A skew limit of 54 ps, which the
builder's own message named as leaving room, gave the same tree. The
functional gates held where placement put them, so that the builder could not
move the prefetch gate, gave 393.4 to 457.8 ps: the builder needs to move the
gates that it copies.

Not run: routing, the final layout's report and the sign-off. The cts stage
removes its database when the report fails, so routing cannot start from this
placement.
