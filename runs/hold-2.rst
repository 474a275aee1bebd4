hold-2: hold cells at each cause, builds 1 to 17
================================================

Every build of this record starts from release 2.0.1's placed database (the
build of run signoff-23), which no change below touches, and runs the clock
tree, route, repair and final stages. Most builds ran at 4 threads; build 4
was run at 4 and at 8 threads and gave the same DEF byte for byte. The hold
cells are counted by ``make hold_cells`` on the final layout unless a stage is
named, and the sign-off's timing is ``signoff run --only slack,electrical``
on the final layout. Build 17 is release 2.1's flow.

.. list-table:: Builds
   :header-rows: 1

   * - build
     - change against the build named
     - hold cells
     - area (um2)
     - sign-off timing
   * - release 2.0.1
     - (run signoff-23)
     - 5,900
     - 484.96
     - pass; hold +9.6 ps func FF, +7.2 ps shift FF
   * - 1
     - 2.0.1's flow with the kit's hold cells allowed in hold repair
     - 3,466 at the tree stage (4,413)
     -
     - not run
   * - 2
     - 1, with the chains stitched again by clock leaf after the tree
     - 2,643
     - 172.64
     - not run
   * - 3
     - 2, with hold margins of 5, 5 and 7 ps at the tree, route and routed
       repair stages
     - 2,567
     - 168.60
     - not run; ``core_clk`` port registers 30.2 ps from their mean
   * - 4
     - 3, without padding beyond the margin
     - 811
     - 67.68
     - fail: slew 453.6 ps at three clock gates; hold +0.4 ps shift FF
   * - 5
     - 4, with the lane capture registers centred in the window
     - 957
     - 79.34
     - not run
   * - 6
     - 5, with the other buffers held and margins of 41 ps (slow corner
       alone), 15 ps (both corners) and 13 ps (routed)
     - 1,814
     - 127.25
     - fail: hold -7.1 ps shift FF, lane 1's write pointer bus
   * - 7
     - 6 with padding and margins of 5, 5 and 7 ps
     - 2,804
     - 186.86
     - pass; hold +8.5 ps func FF, +1.7 ps shift FF
   * - 8
     - 7 with margins of 12, 12 and 5 ps, as release 2.0.1
     - 2,891
     - 189.54
     - fail: hold -6.1 ps shift FF, lane 1's write pointer bus
   * - 9
     - 7, the Gray buses repaired with buffers in a pass of their own, no
       centring
     - 3,045
     - 199.63
     - pass; hold +7.6 ps func FF, +1.9 ps shift FF
   * - 10
     - 9 with the centring, its cell delays measured
     - 2,883
     - 193.04
     - pass; hold +7.6 ps func FF, +1.8 ps shift FF
   * - 11
     - 6 with the Gray buses on buffers and the measured centring
     - 1,882
     - 131.79
     - pass; setup +2.2 ps func SS; hold +10.1 ps func FF, +5.0 ps shift FF
   * - 12, 13
     - 11 and 10 with the Gray buses' launch registers set to LVT at the
       tree stage, and the routed LVT step on both edges' lane branches
     - 1,882, 2,883
     -
     - as 11 and 10
   * - 14
     - 12 with the centring's nearest cell
     - 1,868
     - 131.73
     - pass; setup +2.0 ps func SS; hold +3.8 ps shift FF
   * - 15
     - 14 with the launch registers kept from every later repair
     - 1,861
     - 132.09
     - pass; setup +8.5 ps func SS; hold +10.4 ps func FF, +6.0 ps shift FF;
       its netlist failed equivalence (run signoff-24)
   * - 16
     - 15 with the restitching that moves only cells serving a ``scan_out``
       port alone
     - 1,858
     - 131.61
     - pass; setup +6.0 ps func SS; hold +8.1 ps func FF, +5.2 ps shift FF;
       ``core_clk`` port registers 30.9 ps from their mean (run signoff-25)
   * - 17
     - 16 with the latest ``core_clk`` port register moved beside its leaf
       buffer
     - 1,883
     - 134.27
     - pass; setup +6.1 ps func SS; hold +11.7 ps func FF, +5.5 ps shift FF;
       port registers 19.7 ps from their mean

Hold cells
----------

The flow's dont-use pattern ``*xp*`` also bars the kit's hold cells. With
``HB1xp67`` to ``HB4xp67`` allowed to hold repair alone (build 1), the clock
tree stage inserted 3,466 hold cells, 2,626 of them ``HB1xp67``, where
release 2.0.1 inserted 4,413 buffers. With ``HB3xp67`` and ``HB4xp67`` alone
the repair took ``BUFx2`` for the small gaps and inserted 3,507, so all four
sizes are allowed.

The repair also takes existing buffers down to hold cells, a cheap delay. In
build 4, 1,081 buffers that repair had put on ports, long nets and the clock
gates' test enables became ``HB1xp67``, and three clock gate copies' test
enable pins saw 453.6 ps of slew at SS against the 320 ps limit::

   fail slew/func/SS: 10 pins over; worst clone_2_u_packetizer_u_data_gate_u_icg/SE 0.4536 ns (at most 0.32)

The flow's timer reads no slew on those nets, which case analysis holds
constant. From build 6 on, every other buffer is held while hold repair
runs, so that hold delay comes from inserted cells alone.

Scan chains
-----------

Of release 2.0.1's 12,765 scan hops, 4,279 had their launch and capture on
one clock leaf, and 2,745 of the 2,751 hold cells on scan inputs served hops
between two leaves. Stitched again by leaf after the tree (build 2), 11,554
hops share a leaf and the tree stage's hold cells fell from 3,466 to 1,248.
The chains keep their lengths (842 or 843 on ``fwd_clk``, 314 on ``cfg_clk``,
823 or 824 on ``core_clk``) and pass the shift simulation of all 16 and the
floorplan and scan check.

Margins and padding
-------------------

The router's hold repair pads ends that meet the margin narrowly unless told
not to. At the route stage of build 3, three ends missed the 5 ps margin and
the repair inserted 1,158 hold cells. Without the padding (build 4) the route
stage inserted 14 and the layout kept 811 hold cells, but every end then sat
near its margin: the sign-off read hold at +3.0 ps (func, FF) and +0.4 ps
(shift, FF), and setup at +2.5 ps on lane 0's read pointer bus. The padding
had also balanced the lanes' falling-edge capture registers in the window.
Without it they kept about 230 ps of setup and 30 ps of hold at SS (24.5 ps
the worst), against 112 and 123 ps in release 2.0.1. Centred with hold cells
by their Liberty delays (build 5) they overshot, to 86.1 ps of setup and
108.1 ps of hold, since a cell in front of a capture register took about
1.45 times its Liberty figure at a light load at SS.

Build 6 set each margin to the hold that the sign-off should read plus the
stage's measured gap (run hold-1): 10 ps at FF, as release 2.0.1 kept
9.6 ps, and 36 ps at SS for its 35.5 ps. Builds 7 to 10 went back to the
padding, which gave 2,804 to 3,045 hold cells, thinner hold at FF than
build 11 and one miss. Build 11 on, without padding, keep the margins of
build 6.

Gray buses
----------

A Gray bus takes hold delay for the capture cycle at FF within its 220 ps
bound at SS. In build 8 bit 1 of lane 1's write pointer bus kept 18.3 ps of
setup at SS and missed capture hold at FF by 6.1 ps::

   fail hold/shift/FF: -0.006145 ns (at least 0), g_lane[1].u_lane.u_fifo.write_gray[1]$_DFFE_PN0P_/QN
   to g_lane[1].u_lane.u_fifo.u_write_sync.meta[1]$_DFF_P_/D; 4 of 29194 endpoints miss

Its path carried a ``BUFx2`` and an ``HB1xp67`` from an RVT launch register.
The routed repair found the miss and changed nothing, since any cell that it
could add takes about 24 ps at SS. From build 9 on the buses' nets are held
through the passes with hold cells and repaired by a pass with buffers
alone. That passed, but in build 11 the same bus kept +2.2 ps of setup at SS
with +5.0 ps of capture hold at FF: its launch registers were RVT, with
93.6 ps of clock-to-output at SS against 37.2 ps at FF, where release 2.0.1
had them on LVT. Setting them to LVT at the tree stage (build 12) changed
nothing, because the repairs took them back to RVT by the end of the tree
stage. Kept from every later repair (build 15), they stay LVT, and the worst
bus keeps +8.5 ps of setup at SS and +6.0 ps of capture hold at FF.

Builds 16 and 17
----------------

Build 15's netlist failed the sign-off's equivalence check in its clean
build (run signoff-24): the restitching had moved a repair inverter that fed
logic as well as a chain's path to its ``scan_out`` port. Build 16 moves only
the cells that serve the port alone, and its netlist is proved equal to the
synthesized one. Its clean build (run signoff-25) then put the core reset
synchronizer's first stage 30.9 ps after the ``core_clk`` port registers'
mean at SS, over the specification's 30 ps. Build 17 moves that register
beside its leaf buffer at the tree stage, which takes the port registers to
19.7 ps and the ``core_clk`` insertion at SS from 338.4 to 328.6 ps.

.. list-table:: Hold cells of build 17 by class (release 2.0.1 in brackets)
   :header-rows: 1

   * - class
     - count
     - area (um2)
   * - scan input, launch on the same clock leaf
     - 28 (6)
     - 1.92 (0.44)
   * - scan input, launch on another leaf
     - 103 (2,745)
     - 6.20 (214.22)
   * - scan input from a port
     - 0 (12)
     - 0 (1.11)
   * - D between domains
     - 258 (416)
     - 21.11 (35.34)
   * - D from an input port
     - 852 (1,435)
     - 63.20 (127.56)
   * - other D
     - 366 (525)
     - 21.81 (40.72)
   * - asynchronous reset pin
     - 3 (11)
     - 0.17 (0.95)
   * - macro pin
     - 273 (750)
     - 19.84 (64.62)
   * - total
     - 1,883 (5,900)
     - 134.27 (484.96)

Of these, 772 have their least slack in the functional mode at FF, 136 in
the functional mode at SS (the lanes' falling-edge branches) and 975 in
shift at FF, where the shift constraints time the capture cycle. 1,132 stand
in series with another (2,889). The 852 cells on input ports and the 258
between domains serve the capture cycle and the lane window, and are kept at
what these need.

Figures that are worse than release 2.0.1's, with their causes, are listed
in the release notes of release 2.1. Not run: a build with the lane
inputs' branches on buffers, as the Gray buses are, which could restore the
window margins at SS.
