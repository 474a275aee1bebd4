Quandary-FHC slice interface
============================

This document describes what is seen at the ports and registers of
``fhc_slice`` in release 1.3.1, which behaves at every port as release 1.2
does. The behaviour behind them is in the
Quandary-FHC slice specification.

Ports
-----

All ports are single-ended digital. Directions are as seen from the slice.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - main clock, 1105.92 MHz
   * - ``cfg_phase``
     - in
     - 1
     - ``core_clk``
     - south
     - high in the cycle before each ``cfg_clk`` rising edge
   * - ``fwd_clk``
     - in
     - 1
     -
     - west
     - lane clock, 307.2 MHz, between lanes 1 and 2
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - scan clock, 200 MHz
   * - ``core_rst_n``, ``cfg_rst_n``, ``fwd_rst_n``
     - in
     - 1 each
     - asynchronous
     - south, south, west
     - domain resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static, ``scan_clk``
     - south
     - scan controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``scan_clk``
     - south
     - scan chains
   * - ``laneL_data``, ``laneL_ctrl`` (L = 0 to 3)
     - in
     - 16, 1
     - ``fwd_clk``, both edges
     - west, lane 0 northmost
     - CPRI lane data and control bit
   * - ``fft_td_valid``, ``fft_td_tag``, ``fft_td_i``, ``fft_td_q``,
       ``fft_td_sof``
     - out
     - 1, 3, 16, 16, 1
     - ``core_clk``
     - north
     - time-domain samples to the FFT engine
   * - ``fft_fd_valid``, ``fft_fd_tag``, ``fft_fd_iq``, ``fft_fd_first``
     - in
     - 1, 3, 64, 1
     - ``core_clk``
     - north
     - subcarrier pairs from the FFT engine
   * - ``cp_tdata``, ``cp_tkeep``, ``cp_tlast``, ``cp_tvalid``
     - in
     - 64, 8, 1, 1
     - ``core_clk``
     - east
     - C-plane AXI4-Stream
   * - ``cp_tready``
     - out
     - 1
     - ``core_clk``
     - east
     -
   * - ``up_tdata``, ``up_tkeep``, ``up_tlast``, ``up_tvalid``
     - out
     - 64, 8, 1, 1
     - ``core_clk``
     - east
     - U-plane AXI4-Stream
   * - ``up_tready``
     - in
     - 1
     - ``core_clk``
     - east
     -
   * - ``axil_*``
     - both
     - 12-bit address, 32-bit data
     - ``cfg_clk``
     - south
     - AXI4-Lite slave
   * - ``sym_strobe``
     - in
     - 1
     - ``cfg_clk``
     - south
     - one-cycle pulse at the start of each symbol of FFT output

The AXI4-Lite ports are ``axil_awaddr[11:0]``, ``axil_awvalid``,
``axil_awready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_wvalid``,
``axil_wready``, ``axil_bresp[1:0]``, ``axil_bvalid``, ``axil_bready``,
``axil_araddr[11:0]``, ``axil_arvalid``, ``axil_arready``,
``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_rvalid`` and
``axil_rready``. ``axil_awprot`` and ``axil_arprot`` are not present.

AXI4-Lite slave
---------------

The slave has one write and one read in flight. It takes the write address
and the write data in either order, or together, and answers on the B channel
one or more cycles after it holds both. It takes a new write from the cycle
after the response handshake. A read answers on the R channel one or more
cycles after the address, and takes a new read from the cycle after the data
handshake. ``axil_bresp`` and ``axil_rresp`` are OKAY (0) or SLVERR (2).
Address bits 1:0 are ignored. ``axil_wstrb`` selects the bytes written to
read-write fields. A write to a counter clears it whatever the strobes.

A read and a write that are accepted in the same ``cfg_clk`` cycle to the
same register return the value from before the write.

Register map
------------

Unlisted addresses read 0 with SLVERR and ignore writes with SLVERR. Bits
outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x46484301
     - block identifier and version
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [3:0] lane enable, one bit per lane; [8] C-plane enable
   * - 0x008
     - PACKET
     - RW
     - 52
     - [6:0] max_prb, the most PRBs per U-plane packet, 1 to 64
   * - 0x00C
     - SYM_LOAD
     - RW
     - 0
     - [23:0] value for the symbol counter: [23:16] frameId, [15:12]
       subframeId, [11:6] slotId, [5:0] symbolId; [31] armed, read only
   * - 0x010
     - SYM_NOW
     - RO
     - 0
     - [23:0] the symbol counter, fields as in SYM_LOAD
   * - 0x014
     - LANE_STATUS
     - RO, W1C
     - 0 in [15:8]
     - [3:0] locked; [7:4] alive, live status from the lanes; [11:8]
       overflow, sticky, W1C with ``axil_wstrb[1]``; [15:12] underflow,
       sticky, W1C
   * - 0x020 + 4L
     - RELOCK_L (L = 0 to 3)
     - RO, write clears
     - 0
     - [15:0] times lane L dropped from lock to hunt; a reset that takes
       the lane down is not counted
   * - 0x030
     - CP_RX
     - RO, write clears
     - 0
     - [15:0] C-plane messages accepted
   * - 0x034
     - CP_ERR
     - RO, write clears
     - 0
     - [15:0] messages and sections dropped for a format error
   * - 0x038
     - CP_UNKNOWN
     - RO, write clears
     - 0
     - [15:0] messages dropped for an eAxC not in the table
   * - 0x03C
     - CP_LATE
     - RO, write clears
     - 0
     - [15:0] sections dropped at allocation because their start symbol had
       passed
   * - 0x040
     - TRK_MISS
     - RO, write clears
     - 0
     - [15:0] section symbols that expired before their last PRB was written
   * - 0x044
     - UP_TX
     - RO, write clears
     - 0
     - [15:0] U-plane packets made visible
   * - 0x048
     - UP_OVERRUN
     - RO, write clears
     - 0
     - [15:0] section releases cut short by an overwritten PRB
   * - 0x080 + 4c
     - EAXC_c (c = 0 to 7)
     - RW
     - 0
     - [15:0] eAxC ID of carrier c; [31] valid

A write to PACKET with max_prb of 0 or over 64, or to SYM_LOAD with a
subframeId over 9, a slotId over 1 or a symbolId over 13, is ignored and
answered with SLVERR. A write to SYM_LOAD sets armed, whatever its strobes, on
the ``cfg_clk`` edge on which its write response (``axil_bvalid``) rises. At the
first ``sym_strobe`` taken after that edge the counter takes the value and armed
clears. A strobe taken on that edge or earlier is not affected by the write. Range checks
apply to the value after the byte strobes are merged. Writes to ID and
SYM_NOW are ignored and answered with OKAY. Address bits 11:2 are decoded in
full.

The counters saturate at 65,535. The counters and LANE_STATUS [15:8] are held
in the ``core_clk`` domain and cleared by ``core_rst_n``; the other registers
are cleared by ``cfg_rst_n``. A counter that is cleared in the cycle in which
it counts reads 0 afterwards. When several eAxC table entries hold the same
valid ID, the lowest carrier index wins. A change to CONTROL or to the eAxC
table applies to messages whose header beat is taken after the write
response.

Reset timing
------------

A reset input is taken through two synchronizer stages and two delay stages
of its clock. After ``core_rst_n`` rises, ``cp_tready`` and the other ports of
the ``core_clk`` domain accept their first transfer after the fifth rising edge
of ``core_clk``. After ``cfg_rst_n`` rises, ``axil_awready``, ``axil_wready`` and
``axil_arready`` rise after the fifth rising edge of ``cfg_clk``.

A configuration reset alone restarts the symbol counter at 0, but it is
never a symbol start, whatever the number of strobes before it. A
``sym_strobe`` that ``cfg_clk`` took before ``cfg_rst_n`` asserted is still
one, and so is one taken by the first or the second ``cfg_clk`` edge that
sees the assertion. A strobe taken later is not. These strobes are the symbol
starts of the table below. The counters are held through the reset and count
as follows.

.. list-table::
   :header-rows: 1

   * - counter
     - after ``cfg_rst_n`` alone
   * - TRK_MISS
     - one at the first symbol start after ``cfg_rst_n`` asserts for each
       section in a pending entry that targeted the current symbol at the
       assertion, and one at the second symbol start for each that targeted
       the next symbol, unless, before that symbol start, its last PRB is
       written by a run whose symbol index equals the entry's target modulo
       64
   * - CP_LATE
     - one for each waiting section whose start symbol the restarted counter
       puts in the past, when the queue next reads it, including a section
       that was about to take a pending entry
   * - UP_OVERRUN
     - one for each release after the reset whose PRBs carry a tag other
       than the section's own symbol (a run begun after the reset is tagged
       from the restarted counter), and no packet is sent for that release

U-plane packet order
--------------------

A section's packets leave in PRB order. Sections leave one at a time, in the
order set by the section tracker. A section completes when its last PRB is
written, or when it takes a pending entry if that PRB has already been
written. The tracker picks the oldest complete section in rounds of
``PENDING_ENTRIES`` / 4 ``core_clk`` cycles, rounded up (8 at 29 entries),
among the sections that were complete when the round began, and offers its
pick once the packetizer has taken the previous one.
Sections complete at the start of one round therefore leave in C-plane
order, which is the order in which ``cp_*`` delivered them, and a section
that completes during a round waits at least for the next round.

A section takes a pending entry once its start symbol is the current or the
next symbol. While every entry is in use, such sections wait, and each freed
entry goes to the oldest of them in C-plane order. A younger section never
takes an entry while an older one that could use it waits, except in the
``core_clk`` cycle of a symbol start. In that cycle a section that could take
an entry in the previous symbol may still take one ahead of an older section
that the new symbol has made eligible. Sections that wait for an entry after
their PRBs were written therefore leave in C-plane order.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - grid bank
     - compressor write and packetizer read in the same cycle
     - the write proceeds, the read is refused and repeated; the read then
       returns the new word
   * - queue read port
     - packetizer and allocation scanner in the same cycle
     - the packetizer is served, and the scanner visits the same slot again
       in the next cycle
   * - pending entry
     - several waiting sections whose start symbol is current or next
     - the oldest in C-plane order takes the next free entry
   * - U-plane output
     - several sections complete at the start of one pick round
     - the oldest in C-plane order is sent first
   * - queue slot
     - parser reservation and release of a finished section in the same cycle
     - the parser takes the lowest slot that was free before the cycle
   * - egress macro
     - packetizer write and output read of the same macro in the same cycle
     - the write proceeds, the read waits a cycle
   * - register
     - AXI4-Lite read and write in the same cycle
     - the read returns the old value
   * - counter
     - clear and count in the same cycle
     - the counter reads 0 afterwards
   * - symbol counter
     - SYM_LOAD write whose response rises on the edge that takes
       ``sym_strobe``
     - the strobe increments the old value; the new value waits for the next
       strobe
   * - symbol start
     - ``sym_strobe`` taken by ``cfg_clk`` and ``cfg_rst_n`` asserted
       after it
     - the strobe is a symbol start; the reset is not
