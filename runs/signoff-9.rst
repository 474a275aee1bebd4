signoff-9: timing of the first layout at 29 entries
===================================================

The first layout at 29 pending entries (commit 6d9b348 with the scan split
of six, one and nine chains; build r9) was routed to the final stage, and the
sign-off's timing and electrical checks were run on it alone
(``--only slack,clocks,electrical,constrained,exceptions,sdc``). The project's
own checks ran on the same layout.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        47 of 48 items passed
         fail setup/func/SS: -0.036217 ns, scan_in[7] to
         u_clock_reset.cfg_divider$_DFF_P_/SI; 2 of 27365 endpoints miss,
         by 0.04135 ns in all

The two misses share a cause. The ``cfg_clk`` divider is clocked on a branch
of its own 56 ps after the ``core_clk`` pin, while every ``core_clk`` port
budget counts from the port registers' mean arrival, 323 ps. Placement put
the divider at the head of the first ``core_clk`` chain, so ``scan_in[7]``
fed its scan input across the die (-36.2 ps), and ``cfg_phase`` reached its
data input from the south-east corner through six inverters, 264 um in
128 ps (-5.1 ps).

Fixes: the stitcher never starts a chain with the divider (commit 925b123),
and ``cfg_phase`` is registered at its pin, the divider loading the inverse
of that register (commit 3c38b6b, design review R-10 and R-11).

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - signoff-9
     - after the fixes (r10)
   * - setup, ``scan_in[7]`` to the divider
     - -36.2 ps
     - path gone
   * - setup, ``cfg_phase`` path
     - -5.1 ps
     - register at the pin
   * - ``core_clk`` insertion (own check)
     - 347.6 ps
     - 351.5 ps, over the limit
   * - ``cfg_clk`` against ``core_clk`` (own check)
     - 71.5 ps
     - 66.6 ps
   * - standard cells of the routed layout
     - 49,242
     - 50,041

Not run on this layout: the function, layout, deck and project checks.
