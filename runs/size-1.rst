size-1: the number of pending entries by the size rule
=======================================================

``PENDING_ENTRIES`` is set once, from two syntheses of the same RTL (commit
07a34a0, with the release-order fix) that differ only in the parameter, and
the ratio of routed to synthesized cells of run signoff-8.

.. list-table::
   :header-rows: 1

   * - figure
     - 24 entries
     - 48 entries
   * - synthesized cells
     - 35,457
     - 39,031
   * - registers
     - 12,042
     - 13,347
   * - section tracker, unit synthesis
     - 5,525
     - 10,272

The slope is (39,031 - 35,457) / 24 = 149 cells an entry. Run signoff-8
routed 46,670 cells from a synthesis of 33,791 (its own synthesis of the RTL
before the fix), a ratio of 1.381. The plan quotes 34,323 synthesized cells
for that layout, which is the count of the earlier placement run place-2,
not of the synthesis that signoff-8 routed. At 1.381, 50,000 placed cells
need 36,203 synthesized cells, which is (36,203 - 35,457) / 149 = 5.0
entries above 24. The value is 29.

The release-order fix added 1,666 synthesized cells at 24 entries (33,791
to 35,457): the slot flags and their decoder in the queue, four more bits of
arrival number in every entry and in the pick, and the pick's extra
register stage. That is about eleven entries' worth, so the value lies below
the 36 to 48 that the earlier figures pointed to.

The confirming synthesis at 29 entries gave 35,391 cells, 66 fewer than at
24. Single syntheses move by several hundred cells, which is why the slope
of the pair is used and not one run. The confirming placement (run r9,
stitched and repaired) holds 47,989 instances with taps, and its routed
layout 49,242 standard cells, 1.5% under the planned 50,000.

With 29 entries the chains are split six on ``fwd_clk`` (842 or 843), one on
``cfg_clk`` (314) and nine on ``core_clk`` (765 or 766). Seven ``fwd_clk``
chains and eight ``core_clk`` chains would have made the longest 863.

The per-unit counts of the three syntheses are in the specification's Size
section. Not measured: the count after the later flow changes, which by the
plan's rule does not reopen the value.
