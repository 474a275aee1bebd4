uncertainty-1: hold uncertainty at the late capture registers
=============================================================

The functional constraints gave the 72 rising-edge registers that take the
falling-edge half of each lane (``late_data``, ``late_ctrl`` and
``late_marker`` in each ``lane_capture``) a setup uncertainty of 227.8 ps on
their clock pins, the specification's 65 ps and the quad's 5% duty-cycle
error, with ``-setup`` alone. The timer lets an uncertainty set on a pin
replace the clock's for both checks, so the hold checks at these registers
ran with none, where the specification asks for 10 ps. In a test of two
registers, the hold required time was 8.1 ps with the pin's setup value
alone and 18.1 ps with the clock's value or with ``-hold`` on the pin.

Commit 2799502 gives the pins ``-hold 10`` beside the setup value. Its
``make signoff THREADS=8`` from a fresh clone was stopped once the hand-off
was built, because the sign-off's rebuilt item compares the committed views.
Every view of that build but the three functional constraint files equals
release 2.2's committed views byte for byte (the abstract, the three timing
models, the pin order, the shift constraints, the lane margins, the Gray-bus
spread and the scan chain table), so the layout keeps release 2.2's timing.
The constraint files differ by the 72 ``-hold`` lines and the comment above
them. The views were committed from this build at commit e6372d3.

The hand-off netlist and parasitics of this build were then timed alone in
``sta``, each corner in a session of its own, once with release 2.2's
functional constraints and once with the new ones:

.. list-table:: worst slack at the late registers' data pins, ps
   :header-rows: 1

   * - registers
     - hold SS, before / after
     - hold FF, before / after
     - setup SS / FF, before and after
   * - ``late_data`` (64)
     - 1,685.0 / 1,675.0
     - 1,650.0 / 1,640.0
     - 1,149.7 / 1,282.3
   * - ``late_ctrl`` (4)
     - 1,707.9 / 1,697.9
     - 1,662.1 / 1,652.1
     - 1,164.6 / 1,290.7
   * - ``late_marker`` (4)
     - 697.2 / 687.2
     - 323.3 / 313.3
     - 977.9 / 1,200.3

::

   g_lane[0].u_lane.u_capture.late_marker$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  129.18  442.49  313.30 (MET)
     10.0  127.9   clock uncertainty

Hold at each of these registers moves by exactly the 10 ps and stays far
from its limit; setup does not move. The block's worst hold is elsewhere and
is not changed by the constraint. The sign-off of the commit that holds the
new views is run signoff-28.
