shift-1: scan shift endpoints of the flow and of the sign-off
=============================================================

Release 2.0's repair sessions read the kit's own sequential Liberty, in
which the clock gates' CLK to GCLK arc carries a condition on ENA and SE,
while the sign-off and the hand-off read-back read copies without it
(design review T-02). On release 2.0's routed layout (the clean checkout of
run signoff-22, its final database and the parasitics of the sign-off's
extractor) the ends that scan shift times were counted on three sides with
``scripts/shift_endpoints.tcl``: the flow's own session (the router's timer,
both modes and the kit's files, as release 2.0's repair sessions load them),
and the open timer with the shift constraints alone, once on the copies that
the sign-off reads and once on the kit's files. Ends are classed by the
functional clock of their register and by pin.

.. list-table:: Ends timed in scan shift at FF, setup and hold alike (SS gives the same counts)
   :header-rows: 1

   * - clock
     - pin
     - router's timer, kit's files
     - open timer, copies
     - open timer, kit's files
   * - ``core_clk``
     - D
     - 7,391
     - 7,391
     - 2,621
   * - ``core_clk``
     - SI
     - 7,413
     - 7,413
     - 2,508
   * - ``core_clk``
     - other (macro pins, gate enables)
     - 3,010
     - 3,010
     - 384
   * - ``fwd_clk``
     - D
     - 5,107
     - 5,107
     - 627
   * - ``fwd_clk``
     - SI
     - 5,054
     - 5,054
     - 499
   * - ``fwd_clk``
     - other
     - 646
     - 646
     - 646
   * - ``cfg_clk``
     - D and SI
     - 629
     - 629
     - 629
   * - output ports
     -
     - 167
     - 167
     - 158
   * - all
     -
     - 29,417
     - 29,417
     - 8,072

The router's timer times every end in shift whichever files it reads: its
slacks with the kit's files and with the copies are equal to 0.1 ps at each
of the 58,834 checks, at SS and at FF, and its counts equal the sign-off's
(29,417 in run signoff-22's shift timing). The condition stops the clock
only in the open timer. With the kit's files it leaves 21,336 register ends
and 9 output ports untimed, every register behind a clock gate among them
(4,480 of the ``fwd_clk`` D ends). No class was seen by one side only once
both read the copies. Release 2.0's repair therefore did time the registers
behind the gates in shift, and the gap lies in the open timer, which the
flow uses only for the hand-off constraints and the read-back, and those
already read the copies.

.. list-table:: Worst hold of each class at FF, router's timer on the kit's files against the open timer on the copies
   :header-rows: 1

   * - class
     - router's timer
     - open timer
     - end
   * - ``core_clk`` D
     - +4.2 ps
     - +4.0 ps
     - lane 1 write Gray bit 3 at ``u_write_sync.meta[3]``
   * - ``core_clk`` SI
     - +11.1 ps
     - +11.1 ps
     - ``u_bfp_compressor.pair_first``
   * - ``fwd_clk`` D
     - +17.3 ps
     - +17.0 ps
     - lane 3 read Gray bit 3 at ``u_read_sync.meta[3]``
   * - ``fwd_clk`` SI
     - +10.7 ps
     - +10.7 ps
     - lane 1 FIFO row 29
   * - ``cfg_clk`` SI
     - +13.1 ps
     - +13.1 ps
     - ``u_cfg_regs.cfg_eaxc_valid[5]``
   * - output ports
     - +20.1 ps
     - +61.2 ps
     - ``fft_td_i[15]``

The input ports agree within 2.6 ps. The output ports read 41 ps worse in
the router's timer at FF and 75 ps worse at SS, in setup and in hold alike;
the cause was not traced, and the difference lies on the safe side.

The same layout gave the ``scan_en`` tree's delay from the pin to the 12,781
scan enable pins: 359.5 to 875.7 ps at SS and 194.3 to 476.1 ps at FF
(``scripts/scan_enable.tcl``). Given the other scan ports' budget, a change
up to 2000 ps after the rising ``scan_clk`` edge, the falling-edge lane
registers at the chain heads missed setup by 268.0 ps at SS, since they take
``scan_en`` half a period after that edge. In a window of 1500 ps every scan
enable pin meets setup at the next edge and hold at the same edge: +232.0
and +215.7 ps at SS, +543.3 and +109.2 ps at FF. The integration notes give
the chip's test controller that window.

What followed: every timing session of the flow reads the copies, which make
writes before the floorplan (``make timing_libs``), and ``make
shift_endpoints`` makes this count on each final layout and fails where a
class differs between the two sides. With the open timer on the kit's files
it fails on every gated class, as it must (``make shift_endpoints_catches``).
The early start of the ``cfg_clk`` inputs is the subject of run shift-2.
