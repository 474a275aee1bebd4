trim-1: lane capture balance and the Gray buses
===============================================

Run signoff-17 gave the lane inputs 24.3 ps of setup and 116.1 ps of hold
against the capture window at SS, where release 1.3.1 kept 65.2 ps of setup
and 103.0 ps of hold. The worst input was ``lane0_data[14]`` at the
rising-edge register. In run signoff-19 it was ``lane1_data[10]``, with
40.3 ps of setup at SS.

The capture tap did not move: the rising-edge register of
``lane1_data[10]`` is clocked at 165.4 ps at SS (release 1.3.1's
``lane1_data[8]``: 168.6 ps), and the ``fwd_clk`` tree and the split at the
pin are as before. The data path did: release 1.3.1 had two hold buffers
after the split buffer (74 ps at SS), release 2.0 six to eleven BUFx3
(about 20 ps each). They are there for scan shift, where the rising-edge
register and the port's reference register hang on different ``scan_clk``
branches. The sign-off read that branch with +63.7 ps of shift hold at FF
and +117.8 ps at SS, so about four of the six were not needed. Each stage
repairs hold on its own estimate and none takes a buffer back: the clock tree
stage put four on the branch, the global route stage two more, and the
routed stage found the surplus too late to use it.

The Gray buses of the lane FIFOs are bounded by 220 ps in the functional mode
and need hold delay in scan shift, so the repair, which no longer trades one
mode against the other (run cts-6), left the write pointers' buses at their
bound: +1.2 ps of setup at SS in run signoff-19, with 10 ps of shift hold
past its margin at FF. Release 1.3.1's thin item here was +7.1 ps on lane 1's
write bus.

Fix
---

The routed repair stage, with both corners and both modes loaded and the
router's extraction, now does two things of its own (commits e7ec168 and
db728ba):

* It takes hold buffers off each lane input's rising-edge branch, from the
  register back, while every mode and corner keeps 15 ps of hold without
  them, reroutes the branch, and then runs its repair rounds, which give back
  hold where the new wires need it.
* After the repair rounds it gives the hold buffers of a Gray bus bit their
  LVT twins, one at a time from the register back, while the bit's setup at
  SS is under 10 ps and every mode and corner keeps 8 ps of hold. The twins
  have the same layout, so no wire changes.

.. list-table:: Router's extraction at the routed stage (builds of runs signoff-19 and trim-1)
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold buffers taken off lane branches
     - \-
     - 132 on 68 branches
   * - ``fwd_clk`` setup at SS (the capture window)
     - +39.9 ps
     - +99.0 ps
   * - Gray bus bound, worst bit at SS
     - +1.0 ps
     - +5.2 ps (lane 1 write bit 3, 7.1 ps of shift hold at FF)
   * - Gray bus hold buffers on LVT
     - 0
     - 21
   * - shift hold at FF, worst
     - +5.1 ps
     - +5.1 ps

The two worst write bus bits, lane 1's bit 3 and lane 3's bit 5, have 12 to
15 ps between the bound and the shift hold in all, so no choice of buffers
gives both sides 10 ps; the LVT step splits it. The sign-off figures of the
release are in run signoff-20.
