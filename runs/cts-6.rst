cts-6: hold repair of both modes in one session
================================================

Run signoff-17 failed one setup endpoint at SS in the functional mode, from
the U-plane port ``up_tready`` to the egress FIFO's ``up_tlast`` register:

.. code-block:: text

   Startpoint: up_tready (input port clocked by core_clk)
   Endpoint: u_egress_fifo.up_tlast$_SDFFE_PP0P_
        0.4520    0.7642 v input external delay
        0.0357    0.8140 v hold22270/Y (BUFx2_ASAP7_75t_R)
        0.0298    0.8438 v hold22271/Y (BUFx2_ASAP7_75t_R)
        0.0385    0.8823 v hold22272/Y (BUFx2_ASAP7_75t_R)
        0.0371    0.9194 v hold21849/Y (BUFx2_ASAP7_75t_R)
        ...
        0.0287    1.0865 ^ hold22194/Y (BUFx2_ASAP7_75t_R)
        0.0245    1.1109 ^ hold22195/Y (BUFx2_ASAP7_75t_R)
                 -0.0009   slack (VIOLATED)

The buffers came from the hold repair in scan shift, which ran in sessions
of its own, one corner each, after the functional repair. The shift-mode
hold path that asked for them runs from ``up_tready`` through a short enable
path (``OAI21``, ``AO32``) to the output registers ``up_tdata``, ``up_tlast``
and ``up_tvalid``. In shift these registers are clocked 42 to 45 ps after the
port's reference register at FF (279.5 ps against 321.2 ps, the register
nearest the mean of all ``scan_clk`` registers), so the input needs about
60 ps of delay there. The functional mode asks for less, because its
reference is the mean of the ``core_clk`` registers alone (33 ps at FF).

Release 1.3.1 also had hold buffers on this port, five BUFx6f (83 ps at SS),
and kept 19.7 ps of setup. Release 2.0's shift repair added three things on
top:

* The shift sessions started every input 30 ps early, on the assumption
  that the sign-off's reference register could lie 30 ps before the
  session's. On the signoff-17 layout the two stood 1.4 ps apart (session
  ``g_lane[2].u_lane.u_fifo.row[2].word[8]`` at 274.6 ps, sign-off
  ``u_section_queue.g_list[6].slot[2]`` at 273.2 ps, FF), and the sign-off
  read the shift hold at ``up_tlast`` at +44.9 ps, where +10 was asked for.
* The shift sessions saw no functional timing, so the repair put its delay
  on the port net, ahead of the long functional path to ``up_tlast``, where
  the short path to ``up_tdata`` alone needed it.
* The buffers were BUFx2 (30 to 37 ps each at SS).

Fix
---

The functional and scan shift modes are now loaded together in every repair
session: the functional constraints as mode ``func`` and the shift
constraints as mode ``shift``, with a scene for each corner. The repair sees
the setup slack of both modes, and a hold buffer that would take setup that
the other mode needs is refused (commit 43ef571). The 30 ps advance of every
input is dropped; the 30 and 45 ps advance of the AXI4-Lite and strobe
inputs on the ``cfg_clk`` branch stays, with its own reason.

In one session, the first hold pass stopped at the worst end it could not
mend without taking the other mode's slack, a lane FIFO Gray bus that shift
wants longer and the functional 220 ps bound shorter, and left 212 ends
behind it (shift hold -25.9 ps at FF, run cts-5). A second pass on the placed
buffers mends them (run cts-6).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-17 (separate sessions)
     - signoff-18 (one session)
   * - setup from ``up_tready``, SS
     - -0.88 ps
     - met, above the worst func SS path (+2.2 ps, a Gray bus)
   * - hold buffers on the ``up_tready`` port net
     - 4 (BUFx2)
     - 2 (func repair of the clock tree stage)
   * - ``core_clk`` setup after routing, SS (router's extraction)
     - +45.7 ps before repair
     - +32.0 ps
   * - shift hold, FF (sign-off)
     - +8.7 ps
     - +2.4 ps

The functional setup of the port paths now meets with room. Hold buffers as a
whole were still too many, for a reason of their own (run cts-7).
