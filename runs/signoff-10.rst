signoff-10: timing and electrical checks of the rebuilt clock trees
===================================================================

Build r12 (commit 5980c34's tree without the lane input split: copied clock
gates, the double-width rule on the upper half of the tree levels and the
``cfg_clk`` reset synchronizer beside its domain) was checked with
``--only slack,clocks,electrical``.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 26 pins over; worst scan_enable_0_75/A 0.3504 ns
         (at most 0.32), scan_enable_0_64/A 0.3504 ns (at most 0.32)
   PASS  slack        48 of 48 items passed

The second level of the ``scan_en`` tree drove 32 leaf buffers each, along a
strip of ten rows across the die, and with more scan registers at 29 entries
those nets became long enough to exceed the slew limit at the far leaves. The
tree now has four levels, 16 leaves to each second-level buffer and eight of
those to each third-level one (commit 5980c34). The slowest stage of the
``cfg_clk`` path in this layout was the divider's clock-to-output, 65.6 ps in
SDFHx2, which the same commit moved to SDFHx4.

Not run: the other sign-off checks.
