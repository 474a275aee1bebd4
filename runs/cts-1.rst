cts-1: clock trees of the resized layout
========================================

At 29 entries the first layout with the register at the ``cfg_phase`` pin
(build r10, commit 3c38b6b) missed the specification's ``core_clk`` insertion
delay, measured by the project's clock report at SS:

.. code-block:: text

   core_clk  6893 registers  latency   310.2 to   351.5 ps  skew   41.3 ps
            earliest u_section_tracker.g_entry[0].num_symbol[0]$_DFF_P_/CLK,
            latest u_grid_memory.read_data[181]$_DFF_P_/CLK
   FAIL core_clk insertion: 351.5 ps over the limit of 350.0

The latest registers were the 256 grid read registers behind one clock gate.
They are spread over 84 by 111 um of the grid's channels and free slot, and
the gate stood at the west end of them, so that after 135 ps of tree to the
gate, the gated subtree took three more levels (118 ps in the router's timer).
Upsizing the last buffers of those branches gained nothing in a trial on the
routed layout, because each larger buffer slowed its parent. The tree above
the leaves is routed with the kit's default width and spacing, except the
root net.

Each change below was judged by the project's clock report and lane margin
script on the final layout. Builds a, b and c ran at 4 threads from the
placement of r10 and are not reproducible at the flow's 8 threads; the others
ran at 8.

.. list-table::
   :header-rows: 1

   * - build
     - tree change
     - ``core_clk`` at SS
     - ``cfg_clk`` at SS
     - ``cfg_clk`` against ``core_clk``
     - worst lane setup margin, SS
   * - r10
     - non-default rule on the root net only
     - 310.2 to 351.5 ps
     - 354.8 to 376.7 ps
     - 66.6 ps
     - 45.4 ps
   * - b
     - rule on the upper half of the levels, clock gates copied
     - 296.3 to 323.9 ps
     - 349.3 to 374.5 ps
     - 78.2 ps
     - 63.0 ps
   * - c
     - rule on the upper half of the levels
     - 304.1 to 348.0 ps
     - 349.8 to 359.8 ps
     - 55.7 ps
     - not measured
   * - r11
     - as c, ``cfg_clk`` reset synchronizer beside its output register
     - 298.4 to 355.8 ps
     - 362.9 to 381.3 ps
     - 82.9 ps
     - not measured
   * - r12
     - as b, with the synchronizer moved
     - 284.4 to 330.5 ps
     - 355.4 to 374.7 ps
     - 90.3 ps
     - 52.4 ps
   * - r13
     - as r12, skew limit 25 ps
     - stopped: every branch about 20 ps later at global route
     -
     -
     -
   * - r14
     - as r12, divider on SDFHx4, scan_en tree of four levels
     - 294.5 to 344.8 ps
     - 334.2 to 357.4 ps
     - 62.9 ps
     - 5.0 ps
   * - r16
     - as r14, lane inputs split at the pin
     - 295.2 to 326.3 ps
     - 358.6 to 395.3 ps
     - 100.2 ps
     - 74.1 ps

Copying the clock gates (the tree builder's own option, which the sign-off's
equivalence and RTL checks accepted on build b) gives the read registers
gates of their own beside them, and the rule on the upper levels shortens the
long trunk nets; together they brought the latest register to 324 to 345 ps.
Neither alone did. The tighter skew limit (r13) made the builder delay every
branch and was stopped at global route.

The ``cfg_clk`` registers were, in r10, b and c, latest at the reset
synchronizer of their domain, which placement leaves halfway to the
``cfg_rst_n`` pin, 160 um west of the other ``cfg_clk`` registers (374.5 ps in
b against about 360 for the rest). The slowest stage of the ``cfg_clk`` path
in r12 was the divider's clock-to-output, 65.6 ps in SDFHx2, where SDFHx4
takes about 51 ps at that load. With both changes the plan's balance came to
62.9 ps in r14.

In r14 one lane input kept only 5.0 ps of setup margin at SS, on the falling
edge of ``lane1_data[7]``. Hold repair in scan shift delays each lane input
to its rising-edge capture register, and there it put eight buffers on the
net shared with the falling-edge register, which needs none. Splitting each
lane input at the pin into a branch for each capture register, with the nets
before the split kept from repair (r16), lets each branch take only its own
register's delay: the worst lane margin rose to 74.1 ps of setup and 96.4 ps
of hold at SS. A first version that also kept the falling-edge branch from
repair (r15) missed hold by 23.3 ps there, since that branch needs some delay
in the functional mode at SS.

The clock trees of r16 came out differently from r14's, although the change
touched only the lane inputs: the ``cfg_clk`` tree's skew rose from 23.2 to
36.7 ps, and the plan's balance went to 100.2 ps. r16 is the flow that is
kept, because its lane margins are a deliverable of the top level and the
balance is the plan's own target; the balance stays in ``signoff/pending``
with its best figure, 62.9 ps in r14.

Not checked on the builds a, b, c, r11 and r13: the sign-off command.
