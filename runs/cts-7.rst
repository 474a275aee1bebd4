cts-7: hold at the slow corner first
====================================

With both modes in one repair session (run cts-6), the layout of run
signoff-18 had 8,311 hold buffers, and the lane inputs' capture window kept
40 ps of setup at SS against release 1.3.1's 65.2 ps. Each lane input's
rising-edge branch took eight BUFx2 at the clock tree stage. Before that
repair, one of them read:

.. code-block:: text

   g_lane[1].u_lane.u_capture.rise_data[8]$_DFF_P_/D    hold slack
   func   SS    +49.5 ps      func   FF   +107.7 ps
   shift  SS    -69.2 ps      shift  FF    -31.2 ps

Four buffers (22 ps each at SS, 11 ps at FF) mend both shift corners with
the 12 ps margin. After the repair the branch read +129.2 ps at SS and
+65.0 ps at FF in shift: eight buffers, the SS miss counted at the fast
corner's delay of a buffer. In scan shift the lane inputs and the lane FIFO
crossings miss hold at the slow corner, not the fast one, because their
launch and capture registers hang on two ``scan_clk`` branches that part at
the pin, and the OCV of two whole trees is largest at SS (the rising-edge
capture registers at 472.4 to 557.2 ps early to late, the port's reference at
453.9 ps early). The repair's count is right where the fast corner misses
most, as in the functional mode.

Fix
---

Hold is repaired in sessions of its own, at the clock tree and the global
route stages: first with the slow corner alone, both modes loaded, and then
with both corners for what the fast corner still misses (``flow/hold.tcl``).
The routed repair stage runs the same way. Setup stays in the stages'
own sessions with both corners (commit 2eb5804). Slew and capacitance are
repaired after hold, because a hold buffer at the far end of a grid write
data net put a slew-limited pin where only macro pins stood (334 ps at
``hold23745/A`` before grid bank 3's ``wd_in[85]``, limit 320 ps, run
signoff-18).

.. list-table::
   :header-rows: 1

   * - figure
     - one session (signoff-18)
     - slow corner first (signoff-19)
   * - hold buffers at the clock tree stage
     - 5,779 + 558
     - 814 (SS) + 3,448 + 69 (both)
   * - hold buffers on the routed layout
     - 8,311
     - 6,086
   * - buffers on ``lane1_data[8]``'s rising-edge branch, tree stage
     - 8
     - 4
   * - ``fwd_clk`` setup at SS after the tree stage
     - +0.1 ps
     - +113.0 ps
   * - slew at SS (sign-off)
     - 3 pins over, worst 333 ps
     - none over

The global route stage still added two to three buffers to the rising-edge
branches, and ``fwd_clk`` setup at SS fell to +39.9 ps after routing. The
sign-off read the same branch with +63.7 ps of shift hold at FF
(``lane1_data[10]``, run signoff-19), so those buffers were not needed; run
trim-1 takes them back.
