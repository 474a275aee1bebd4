Quandary-FHC slice specification
================================

Quandary-FHC is the uplink split-7.2 converter slice of a CPRI-to-eCPRI
gateway. It receives four CPRI option-8 links from a SerDes quad, each
carrying two 100 MHz NR antenna-carriers, and passes the eight carriers to
the FFT engine as time-domain IQ. It compresses the FFT output to 9-bit
block floating point, stores one symbol of it, and sends it as eCPRI
U-plane packets for the O-RAN section type 1 messages that arrive on the
C-plane. The level is ``fhc_slice``, implemented flat in ASAP7 at
1105.92 MHz with 13 SRAM macros.

This document is the reference for the RTL, the reference model and the
testbench. The port-level view, including the outcome of requests that meet
on one resource, is in the Quandary-FHC interface description.

It describes the RTL in ``rtl/``, which is that of releases 2.0 and 2.0.1
and holds the changes of releases 1.2 and 1.3 directly. Release 1.1
allocated waiting sections to pending entries in queue slot order, so
sections that waited for an entry could leave against C-plane order, and its
tracker took a configuration reset after an odd number of strobes as a symbol
start. Release 1.2 fixed both with the functional ECO eco1 (design review
R-12 and R-14). Release 1.3 added the power recovery ECO eco2, which clocks
each macro port only in the cycles that use it (see Macro clocks), and
release 1.3.1 revised eco2 with no RTL change. Release 2.0 keeps release
1.3.1's behaviour at every port, which is that of release 1.2. Release 2.0.1
lays the same RTL out again with a flow that times scan shift and capture as
the sign-off does, and release 2.1, the signed-off release, lays it out
again with under a third of the hold cells, its scan chains ordered by clock
leaf (see Scan). ``PENDING_ENTRIES`` stays 29 as an exception to the size
rule (see Size), because the number of sections open at once is part of that
behaviour (design review R2-04).

Data flow
---------

.. code-block:: text

   lane pins (fwd_clk, DDR)
     -> lane_capture -> lane_fifo -> hyperframe_align -> axc_demapper   (x4)
     -> td_scheduler -> fft_td_*                                       (north)
   fft_fd_* -> bfp_compressor -> grid_memory (9 x 256x256)
   cp_* -> cplane_parser -> section_queue (2 x 128x64) -> section_tracker
   section_tracker -> packetizer <- grid_memory
   packetizer -> egress_fifo (2 x 256x64) -> up_*                     (east)
   axil_*, sym_strobe -> cfg_regs                                      (south)

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - period
     - uses
   * - ``core_clk``
     - port, chip PLL
     - 1105.92 MHz (9 x 122.88 MHz)
     - 904.2245 ps
     - lane FIFO read side onwards, all macros
   * - ``cfg_clk``
     - divide-by-two of ``core_clk`` on the block
     - 552.96 MHz
     - 1808.449 ps
     - AXI4-Lite slave, configuration and symbol counter
   * - ``fwd_clk``
     - port, forwarded by the quad
     - 307.2 MHz
     - 3255.208 ps
     - DDR capture, lane FIFO write side
   * - ``scan_clk``
     - port, chip test controller
     - 200 MHz
     - 5000 ps
     - every register in scan shift

``core_clk`` and ``cfg_clk`` are synchronous and timed together. ``fwd_clk``
is asynchronous to both; only the lane FIFOs cross between them.

``cfg_phase`` comes from the chip clock controller and is high in the
``core_clk`` cycle before each ``cfg_clk`` rising edge, so the block's
``cfg_clk`` rises on the same ``core_clk`` edge as the chip's own divided clock
that drives the AXI4-Lite master. ``cfg_phase`` must toggle in every
``core_clk`` cycle. It is registered at its pin like any other ``core_clk``
input, and the divider, a single ``core_clk`` register, loads the inverse of
that register in every cycle. Because ``cfg_phase`` toggles, the divider is
high in exactly the cycles after ``cfg_phase`` was high. Neither register is
reset, so the phase is defined from the second cycle of ``cfg_phase``
toggling on, and ``cfg_clk`` keeps running through every reset. While
``cfg_phase`` stays low, ``cfg_clk`` stays high.

The divider stands on an early branch of the ``core_clk`` tree, because its
clock, clock-to-output and the ``cfg_clk`` tree add up to the ``cfg_clk``
insertion delay. A path straight from the pin to the divider had only the
difference between that branch and the ``core_clk`` port registers' mean
arrival, from which the port budget counts, and missed by 5.1 ps at SS (run
signoff-9). The register at the pin removes that path.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Every register clock pin and every macro clock pin of a clock counts in its
insertion delay and skew, since the macros are ``core_clk`` sinks with setup
and hold checks of their own. The one exception is the ``cfg_clk`` divider
(``u_clock_reset.cfg_divider``). It stands on its own early branch as the
source of the ``cfg_clk`` tree (see above), which is also the reason of the
sign-off configuration's offset entry, and the clock report prints it as
excluded with its arrival (69.0 ps at SS and 39.6 ps at FF on release 1.3.1's
layout). The limits are those of the requirements: ``core_clk`` insertion
350 ps and skew 80 ps, ``cfg_clk`` insertion 420 ps, ``fwd_clk`` insertion
350 ps.

The clock tree stage runs the clock report on its own database at SS and FF.
It fails when ``core_clk`` is over 350 ps of insertion or 80 ps of skew, and
its database is then removed, so routing cannot start from that tree. The
report reads the wires of a global route of the tree with the kit's
extraction rules, because no estimate from the placement stands for the
routed tree. On release 2.0's tree the placement estimate read the
``core_clk`` sinks at 332.8 to 377.7 ps with the layers' own resistance and
capacitance, and at 258.6 to 298.1 ps with the extraction rules, about 40 ps
earlier than the global route (run cts-4). Release 1.1's latest register
moved from 289.7 ps at this stage to 310.6 ps once routed.

The port registers of each clock lie within 30 ps of their mean arrival at SS
and FF. The latest ``core_clk`` port register is the core reset
synchronizer's first stage, which placement puts near the ``core_rst_n`` pin,
30 um from its leaf buffer; routed, it came 26.1 to 30.9 ps after the mean in
layouts of one tree (run signoff-25). Since release 2.1 the tree stage moves
a ``core_clk`` port register that a global route reads more than 20 ps after
the mean beside its leaf buffer, which puts the port registers within 10.9 ps
of their mean (run signoff-27).

.. list-table:: Clock report on release 2.0's clock tree database, global route (run cts-4)
   :header-rows: 1

   * - sinks
     - count
     - SS (ps)
     - FF (ps)
   * - ``core_clk``, every sink
     - 7,429
     - 304.4 to 339.5, skew 35.1
     - 175.5 to 206.1, skew 30.6
   * - ``core_clk``, registers
     - 7,414
     - 304.4 to 337.3, skew 32.9
     - 175.5 to 204.7, skew 29.1
   * - ``core_clk``, macro clock pins
     - 15
     - 310.9 to 339.5, skew 28.6
     - 184.9 to 206.1, skew 21.2
   * - ``cfg_clk``, registers
     - 316
     - 326.6 to 330.6, skew 4.1
     -
   * - ``fwd_clk``, registers
     - 5,112
     - 192.0 to 206.5, skew 14.4
     -

The tree meets the limits with every sink counted, and also the aims of
340 ps and 70 ps, which leave 10 ps of room for the variation that the chip's
flat timing adds. Release 1.3.1 left only 3.2 ps of insertion and 10.8 ps of
skew. The macro pins lie among the registers, and grid bank 2's pin is the
latest sink, 2.2 ps after the latest register at SS. These figures come
before routing, and the same report is read again on the final layout.

Up to release 1.3 the clock report, like the sign-off's clock figure, counted
register clock pins only. In releases 1.1 to 1.3.1 grid bank 5's leaf hung on
a trunk net (see Macro clocks), so in releases 1.1 to 1.3 its pin was 70 to
100 ps earlier than every other sink, and the skew over every sink was missed
in each of those three releases:

.. list-table:: ``core_clk`` over every sink, clock report on the final layouts (ps)
   :header-rows: 1

   * - release
     - every sink, SS
     - registers alone, SS
     - every sink, FF
     - registers alone, FF
     - earliest sink
   * - 1.1
     - 182.1 to 316.7, skew 134.6
     - 282.2 to 310.6, skew 28.5
     - 107.5 to 189.1, skew 81.6
     - skew 27.4
     - grid bank 5
   * - 1.2
     - 183.6 to 346.8, skew 163.2
     - 282.8 to 346.8, skew 64.0
     - 108.3 to 201.1, skew 92.7
     - skew 39.6
     - grid bank 5
   * - 1.3
     - 211.6 to 346.8, skew 135.2
     - 282.8 to 346.8, skew 64.0
     - 124.6 to 201.1, skew 76.5
     - skew 39.6
     - grid bank 5
   * - 1.3.1
     - 277.6 to 346.8, skew 69.2
     - 282.8 to 346.8, skew 64.0
     - 157.0 to 201.1, skew 44.1
     - skew 39.6
     - grid bank 5

Releases 1.1 and 1.2 are frozen, so their figures stand as misses of those
releases. Release 1.3.1 moved bank 5's pin into the skew by design, on a
delayed branch of its own (see Macro clocks). In release 2.0 bank 5's gate
joins the register tree like the other macro gates, and its pin arrives at
321.4 ps at SS.

Modes
-----

In the functional mode (``func``) ``test_mode`` and ``scan_en`` are 0. In
scan shift (``shift``) both are 1. A ``clock_mux`` beside each clock pin then
switches that domain's root clock to ``scan_clk``, and the ``cfg_clk`` mux
bypasses the divider. Every clock gate takes ``test_mode | scan_en`` on its
test enable, and the asynchronous resets of the reset synchronizers and of the
lane FIFO write side are held inactive while ``test_mode`` is 1.

The scan test's capture cycle runs with ``test_mode`` at 1 and ``scan_en`` at
0. The one ``test_mode`` switches all three clock muxes to ``scan_clk``, and
no domain has a clock enable of its own, so every domain captures on the same
``scan_clk`` pulse. The lane FIFO crossings, the paths between ``core_clk``
and ``cfg_clk`` and the paths from the inputs are therefore captured in test
(design review T-01 and T-03). The library's D checks carry the condition
"scan enable low", and the timer keeps them whatever the condition, so the
shift constraints time every D path on ``scan_clk`` as well as every scan
path. Their timing is the capture cycle's: hold on the crossings, between
``core_clk`` and ``cfg_clk`` and from the inputs is capture hold, and setup
there is capture setup at the ``scan_clk`` period. Neither mode times the
transitions of ``scan_en`` into and out of capture, which both hold by case
analysis; the project's own check times the ``scan_en`` tree apart (see Scan).

The layout's repair sessions time both modes at once, so that hold delay for
the scan constraints never takes setup that the functional mode needs (design
review R2-05). Under those constraints the registers of the three domains
hang on separate ``scan_clk`` branches that part at the pin, so the lane
inputs and the lane FIFO crossings need the most capture hold delay at the
slow corner, and hold is repaired at the slow corner before the fast one
(design review R2-06). Every timing session of the flow reads the same
sequential Liberty as the sign-off, copies of the kit's files without the
enable condition on the clock gates' arc (design review T-02), and takes its
port references on the estimated or extracted wires.

Resets
------

Each domain has an active-low reset input, asserted asynchronously and
released through a two-stage ``reset_sync`` on the domain's clock. The
synchronizer output passes through two further registers without an
asynchronous reset, and only the last of these resets the domain's logic
synchronously. A clock must therefore run for the reset to act. The extra
stages keep the asynchronous assertion of the synchronizer from reaching
logic that feeds a running domain in a cycle that timing analysis does not
cover.

The exceptions are the lane FIFO write pointer, its reset acknowledge and the
lane-alive flag, which ``fwd_rst_n`` clears asynchronously, because the quad
may stop ``fwd_clk`` at any time, during reset too.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``core_rst_n``
     - every ``core_clk`` register: lane read sides and alignment, TD
       schedule, compressor, grid control, parser, queue, tracker, packetizer,
       egress FIFO, SEQ_ID counters, event counters, sticky lane flags;
       requests the write side of each lane FIFO to empty
     - 16 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - every ``cfg_clk`` register: AXI4-Lite slave, CONTROL, PACKET,
       SYM_LOAD, the symbol counter and the eAxC table
     - 8 ``cfg_clk`` cycles
   * - ``fwd_rst_n``
     - capture registers, word alignment and the write side of the four lane
       FIFOs; the lanes go down
     - 4 ``fwd_clk`` cycles while ``fwd_clk`` runs; any length while it is
       stopped

The minimum lengths cover two synchronizer stages, two delay stages and the
deepest pipeline that the reset must empty, with margin. A reset of one
domain alone does the following.

* ``core_rst_n`` alone: every ``core_clk`` output goes to its idle value
  (``fft_td_valid``, ``up_tvalid`` and ``cp_tready`` low) within 4 cycles of
  the assertion and stays there until the reset has passed the synchronizer
  and delay stages. Sections in the queue, pending entries and the contents
  of the egress FIFO are lost. The grid contents are kept but no longer
  referenced. Each lane is down and relocks after the reset. The
  configuration registers keep their values.
* ``cfg_rst_n`` alone: the AXI4-Lite slave stops accepting (``axil_awready``,
  ``axil_wready`` and ``axil_arready`` low) and returns to idle, and every
  configuration register takes its reset value. The sticky lane flags, held
  in the ``core_clk`` domain, are kept. Because CONTROL is then 0,
  the lanes go down and C-plane messages are consumed and dropped. A response
  that was pending when the reset came is lost.
* ``fwd_rst_n`` alone: the capture and write side clear, the core side of
  each lane sees the lane-alive flag fall, drops its alignment and empties its
  read side. The lane relocks once ``fwd_clk`` runs again after the reset.

No port accepts a transfer while the logic behind it is in reset.

Lane interface and CPRI framing
-------------------------------

Each lane has 16 data bits and one control bit, double data rate on
``fwd_clk`` and centre-aligned at the pins. The half sampled at a rising edge
followed by the half sampled at the next falling edge form one 32-bit lane
word when the word alignment is in the rising phase. Each lane carries
9830.4 Mbit/s, one lane word per ``fwd_clk`` cycle and exactly 5 lane words per
18 ``core_clk`` cycles.

A CPRI option-8 basic frame is 16 CPRI words of 160 bits, which is 80 lane
words, 80 ``fwd_clk`` cycles or 288 ``core_clk`` cycles. A hyperframe is 256
basic frames. The lane word positions in a basic frame are called units 0 to
79.

.. list-table:: Packed AxC mapping of one basic frame
   :header-rows: 1

   * - units
     - content
   * - 0
     - first half: basic-frame marker, data ``16'h50BC`` with the control bit
       set; second half: ``{HFN[7:0], BFN[7:0]}``, the hyperframe and
       basic-frame numbers, control bit clear
   * - 1 to 4
     - control words, ignored by the slice
   * - 5 to 68
     - IQ samples: unit ``5 + 2k`` is sample k of carrier A, unit ``6 + 2k``
       sample k of carrier B, k = 0 to 31
   * - 69 to 79
     - stuffing, ignored

The first half of each word is its upper 16 bits. In a sample unit the
upper half is I and the lower half Q, both two's complement. The control bit
is set only on the marker half. Lane L carries carriers ``2L`` (A) and
``2L + 1`` (B). Each carrier therefore delivers 32 samples per basic frame, one
every 9 ``core_clk`` cycles on average.

``lane_capture`` registers both halves at the pins on their own edges and
finds the word alignment from the marker: if the marker arrives on a falling
half, the word is formed from a falling half and the following rising half,
and the alignment is held until a marker arrives on the other phase. It
writes one 35-bit entry per ``fwd_clk`` cycle into the lane FIFO: the 32-bit
word, the two control bits and a basic-frame start flag that is set when the
first half is the marker.

Lane FIFO and alignment
-----------------------

The lane FIFO is 32 entries of 35 bits in registers, written on ``fwd_clk``
and read on ``core_clk``. Both pointers cross as Gray codes through
``sync_cell``. The read side reads only sample units and skips the 16 units
from 69 to 4 of the next basic frame in one step, so the read pointer that the
read side uses can change by 17 at once. The pointer sent to the write side is
a separate Gray counter that advances by one entry per ``core_clk`` cycle
until it equals the read pointer, so only one bit of it changes at a time.

The read schedule takes samples evenly while they arrive in a burst, so the
fill swings within each basic frame. The fill that the read side sees is also
late by the write pointer's synchronizer lag and moves with the phase wander
between ``fwd_clk`` and ``core_clk``. The depth of 32 and the fill band are
derived in the section on lane FIFO sizing.

``hyperframe_align`` has three states.

* Down: the lane is disabled in CONTROL, or the core side has not yet seen
  the write side's lane-alive flag and its reset acknowledge. The read pointer
  follows the write pointer and nothing is output.
* Hunt: the read side reads one entry every other cycle while the FIFO is
  not empty, so each entry is checked before the next read, and looks for
  basic-frame start flags. After four flags each exactly 80 units after the
  previous one, it reads up to unit 4 of the next basic frame, then waits
  until the fill reaches the lock target at a carrier A slot and enters lock
  with the read of unit 5.
* Lock: the read side reads one sample per carrier in every 9-cycle frame on
  a fixed schedule and checks that each basic frame starts with the marker at
  unit 0. Two consecutive basic frames with the marker missing or misplaced,
  or a fill outside the band, drop the lane back to hunt and count a relock.
  An underflow or a write-side overflow does the same after the empty
  handshake of the section on lane FIFO sizing.

``fft_td_valid`` is set only for carriers of locked lanes. The sample of
unit ``5`` or ``6`` in the basic frame whose BFN is 0 carries ``fft_td_sof``
for its carrier.

Time-domain output
------------------

``td_scheduler`` merges the eight carriers into a 9-cycle frame that runs
freely from the end of the core reset. Cycle k of the frame (k = 0 to 7)
carries carrier k, and cycle 8 is idle. In a carrier's cycle
``fft_td_valid`` is 1 if its lane is locked, ``fft_td_tag`` is k, and
``fft_td_i`` and ``fft_td_q`` hold the sample. Each carrier's samples leave in
their CPRI order, none dropped or repeated while its lane stays locked. With
all four lanes locked the output carries 8 samples in every 9 cycles, 888.9
per thousand cycles.

The latency from the lane FIFO read of a sample to its cycle on ``fft_td_*``
is 4 ``core_clk`` cycles, within the limit of 8 and the same for every
sample of every frame, so the gateway's link-delay compensation holds. Lane L
reads carrier A in cycle ``2L`` of the read frame and carrier B in cycle
``2L + 1``, and the output frame follows the read frame by 4 cycles. An
assertion in the RTL holds the latency.

Symbol timing
-------------

``sym_strobe`` is a one-cycle ``cfg_clk`` pulse at the start of each symbol of
FFT output. The symbol counter holds frameId (8 bits), subframeId (4 bits,
0 to 9), slotId (6 bits, 0 or 1) and symbolId (6 bits, 0 to 13), the O-RAN
timing fields at 30 kHz subcarrier spacing. It advances at each strobe,
symbolId first, with carries at 14 symbols, 2 slots, 10 subframes and 256
frames. A value written to SYM_LOAD is taken at the next strobe in place of
the increment. After ``cfg_rst_n`` the counter is 0. The counter, its index and
the toggle below change on the ``cfg_clk`` edge that takes ``sym_strobe`` at
the pin, so the compressor's tag, the queue's index and the tracker's symbol
start all take the new symbol from the next ``core_clk`` edge.

The configuration registers pass each strobe to the tracker as a change of a
toggle, and the tracker takes each change as a symbol start. The
configuration reset clears the toggle, so the tracker ignores the toggle
while the ``cfg_clk`` domain is in reset and takes its value as the new
reference when the domain leaves reset. A configuration reset is therefore
never a symbol start, whatever the number of strobes before it, while a
strobe that ``cfg_clk`` took before the reset asserted is still one. So is a
strobe taken by the first or the second ``cfg_clk`` edge after the assertion,
because ``cfg_rst_sn`` falls on the second and clears the counter on the
third, and a strobe taken later is not. ``cfg_clk`` is synchronous to ``core_clk``, so the tracker reads the last
stage of the domain's reset (``cfg_rst_sn``), which clears the domain's
logic, on a timed path. The toggle clears on the ``cfg_clk`` edge after
``cfg_rst_sn`` falls and holds until the domain leaves reset, so the tracker
masks only the one ``core_clk`` cycle in which it would see that clear. The
mask does not cover a change made by a strobe on the edge at which
``cfg_rst_sn`` falls.

After ``cfg_rst_n`` alone the counter restarts at 0. The queue discards its
allocation list, and waiting sections are judged against the new index by
the rule below. A pending entry keeps its place relative to the strobes, not
to the index. An entry that targeted the current symbol at the reset expires
at the next strobe, and one that targeted the next symbol expires at the
strobe after that, unless a PRB event matches it first. Each expiry counts one miss. An entry whose section
has symbols left then steps to the current symbol of the restarted counter
and is released when that symbol's last PRB is written. The packetizer checks
the PRBs' tag (written from the restarted counter for a run begun after the
reset) against the section's own symbol (startSymbolId plus the offset), so a release fails the tag check,
counts once in UP_OVERRUN and sends nothing unless the two symbols are the
same. The entry is freed with its queue slot after the section's last
symbol.

The symbol index is the counter as a single number,
``frameId * 280 + subframeId * 28 + slotId * 14 + symbolId``, from 0 to
71,679. The queue and the tracker compare symbols by index modulo
71,680: a section whose start symbol index minus the current index, modulo
71,680, is 0 is current, 1 is next, from 2 to 35,839 is in the future, and
from 35,840 up is in the past.

Block floating point compression
--------------------------------

The FFT engine delivers each carrier's symbol as 1,638 pairs of subcarriers,
two per cycle while ``fft_fd_valid`` is 1, with ``fft_fd_first`` on the first
pair and ``fft_fd_tag`` naming the carrier. ``fft_fd_iq`` holds I of the even
subcarrier in bits 15:0, its Q in 31:16, I of the odd subcarrier in 47:32 and
its Q in 63:48. Six pairs form a PRB, so PRB p of the carrier holds pairs
``6p`` to ``6p + 5``. A pair arriving before the first ``fft_fd_first`` after
reset, or after the 1,638th pair of a run, is ignored. A new ``fft_fd_first``
abandons a PRB that is not complete. The compressor takes a pair in every
cycle with no back-pressure, one PRB every 6 cycles at most.

For each PRB the compressor forms the one's-complement magnitude of each of
the 24 values (``v`` for ``v >= 0``, ``~v`` for ``v < 0``), their bitwise OR
``m``, and the exponent ``e = max(0, bitlength(m) - 8)``, from 0 to 7. Each
mantissa is ``v >>> e``, an arithmetic shift that truncates towards minus
infinity. It always fits 9 bits, so no saturation is needed.

The compressed PRB has 28 bytes. Byte 0 is udCompParam, ``{4'b0000, e}``.
Bytes 1 to 27 hold the 24 mantissas in the order I0, Q0, I1, Q1 to I11, Q11
(subcarrier 0 of the PRB first), packed most significant bit first, so that
byte 1 holds bits 8:1 of I0 and byte 2 starts with bit 0 of I0.

Grid
----

The grid holds one symbol: 2,184 words for 8 carriers of 273 PRBs, at word
address ``carrier * 273 + PRB``, in nine 256 x 256 macros. Bank ``addr[11:8]``
holds word ``addr[7:0]``. A grid word holds PRB byte k in bits ``8k + 7:8k``
(k = 0 to 27) and the PRB's symbol tag in bits 255:224, which is
``{8'h00, frameId, subframeId, slotId, symbolId}`` of the symbol counter
when the run's ``fft_fd_first`` arrived. A run whose ``fft_fd_first`` is taken
after the ``cfg_clk`` edge that takes ``sym_strobe`` carries the new symbol;
one taken at that edge or before carries the old.

Writes come only from the compressor and reads only from the packetizer. A
write has priority: a read of the same bank in the same cycle is refused and
the packetizer repeats it. The read data is registered once after the bank
mux, two cycles after the accepted request.

C-plane input
-------------

The ``cp_*`` AXI4-Stream carries eCPRI messages starting at the eCPRI common
header. Byte n of a beat is ``cp_tdata[8n + 7:8n]``. Every beat must have
``cp_tkeep`` equal to 8'hFF. A message is accepted only for section type 1:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - rule
   * - 0
     - eCPRI revision and C bit
     - 8'h10
   * - 1
     - eCPRI message type
     - 8'h02, real-time control
   * - 2, 3
     - payload size, big-endian
     - 12 + 8 x numberOfSections
   * - 4, 5
     - eAxC ID (ecpriRtcid)
     - found in the eAxC table
   * - 6, 7
     - ecpriSeqid
     - ignored
   * - 8
     - dataDirection, payloadVersion, filterIndex
     - dataDirection 0 (uplink), payloadVersion 1; kept for the U-plane
   * - 9
     - frameId
     -
   * - 10, 11
     - subframeId (4), slotId (6), startSymbolId (6)
     - subframeId at most 9, slotId at most 1, startSymbolId at most 13
   * - 12
     - numberOfSections
     - 1 to 32
   * - 13
     - sectionType
     - 1
   * - 14
     - udCompHdr
     - 8'h91 (9-bit block floating point)
   * - 15
     - reserved
     - ignored

Each section follows as one beat of 8 bytes: sectionId (12 bits), rb, symInc
and startPrbc (10 bits) in bytes 0 to 2; numPrbc in byte 3, where 0 means up to
the last PRB; reMask (12 bits) and numSymbol (4 bits) in bytes 4 and 5; ef and
beamId (15 bits) in bytes 6 and 7. A section is valid if startPrbc is at most
272, startPrbc + numPrbc is at most 273, numSymbol is from 1 to 14,
startSymbolId + numSymbol is at most 14, and rb, symInc and ef are 0. reMask
and beamId are not used.

A message is handled as a whole. Its sections are reserved in the queue as
they arrive and become visible to allocation only when ``cp_tlast`` ends the
message in the right place. A header error, an unknown eAxC, a bad
``cp_tkeep``, or ``cp_tlast`` early or late drops the whole message and frees
its reserved slots. An invalid section is dropped alone. When CONTROL's
C-plane enable is 0, every message is consumed and dropped without counting.
``cp_tready`` is low only while the parser holds a section beat that finds no
free queue slot or no arrival number (see below), for the two cycles after
that in which its two-beat hold buffer drains, and while the core domain is in
reset.

A message is counted once, at its first fault. A fault of the first beat
(bytes 0 and 1, its ``cp_tkeep`` or ``cp_tlast``) outranks an unknown eAxC,
which outranks every later fault. CONTROL and the eAxC table are sampled when
the common header beat is decoded. An invalid section counts in CP_ERR when it
is seen, so a message that fails later counts once more. A section beat on
which the message fails counts once, for the message. A message whose
sections are all invalid still counts in CP_RX. A missing ``cp_tlast`` is
found on the last section beat that numberOfSections announces, and the beats
up to the next ``cp_tlast`` are discarded.

Section queue and allocation
----------------------------

The queue holds 128 sections of 128 bits in two 1R1W 128 x 64 macros side by
side. Each slot has a state held in registers: free, reserved, waiting,
allocated. A new section takes the lowest free slot and gets a 30-bit arrival
number that counts accepted sections, so that C-plane order survives the
free choice of slot. A slot is freed as soon as its section is finished, so a
long section does not hold the slots of the sections behind it. A record
holds the section's fields as the packetizer reads them (bits 96:0) and the
arrival number (bits 126:97). The start symbol index is not stored. The queue
forms it from frameId, subframeId, slotId and symbolId whenever it reads a
record.

Because slots are freed out of order, the distance between two live sections
is not bounded by the queue depth: a section of 14 symbols, or one that waits
for a later symbol, can stay while many thousands of others pass. Arrival
numbers are compared modulo 2^30, which is exact while every two live
sections (waiting or allocated) are less than 2^29 apart. No section stays
live for a whole ring of 71,680 symbols, because a waiting section whose start
symbol falls in the past is freed at its next read and a pending entry
expires at the strobes. At the stated rate of 2,184 sections a symbol, fewer
than 156.6 million sections (71,680 x 2,184) arrive in that time, which is
less than 2^28. The queue enforces the bound in blocks of 2^28 numbers. It
marks every slot whose number lies in the block before the current one, and
it gives a section the first number of the next block only when no live
section is left among the marked slots. Until then the section beat finds no
arrival number and is held like one that finds no free slot. Live numbers
therefore lie in two adjacent blocks. A message that is dropped after one of
its sections took the first number of a block clears every mark, because no
live slot was marked when the block opened, so the rolled-back numbers open it
again without a hold. With the strobes running, the counter advanced only by
them and the U-plane output taking packets, the hold never occurs, and
``cp_tready`` falls only while the queue is full. A section can stay live
longer only while the strobes stop, SYM_LOAD or a configuration reset moves the
counter back, or ``up_tready`` stays low, and the hold then keeps the order
exact.

The single read port of the queue serves the packetizer first and the
allocation scanner second. The scanner works in sweeps. A sweep visits the
slots 0 to 127 in order, one slot a cycle. It reads a waiting slot from the
record macros and passes any other slot without a read. When the packetizer
reads the macros in the same cycle, the visit of that slot is repeated in the
next cycle.

At the start of each sweep the queue takes the committed arrival count as the
sweep's limit. This is the arrival number that the next committed section
will receive (``arrival_base``). A section committed before the sweep began
has an arrival number older than the limit, compared modulo 2^30 as above.
The limit is needed because a message commits all its sections at once, and
they can land in slots on both sides of the sweep's position. Without it, the
younger of two sections of one message could be listed ahead of the older,
which the sweep has already passed (design review E-01).

Each record is classified against the current symbol when it returns from
the macros.

.. list-table::
   :header-rows: 1

   * - start symbol
     - committed
     - outcome
   * - past
     - any time
     - the slot is freed and counted in CP_LATE
   * - current or next
     - before the sweep began
     - a candidate for the list
   * - current or next
     - after the sweep began
     - stays waiting for the next sweep
   * - future
     - any time
     - stays waiting

The list holds up to K = 10 candidates (``LIST_DEPTH``), sorted by arrival
number with the oldest first, together with the record fields that the
tracker needs. A candidate is inserted at its place when the list is not full
or when it is older than the youngest listed section, which then drops out.
A section that drops out stays waiting in the queue and is found again by a
later sweep.

The sweep ends when its last slot has been classified, and the offer phase
follows. The listed sections are offered to the tracker one at a time,
oldest first, and each is allocated as soon as the tracker has a free entry,
at most one a cycle. When the list is empty, the next sweep begins at slot 0
with a new limit. No slot is read for allocation during the offer phase, and
late sections are freed only by sweeps.

Every eligible section that a sweep saw and did not list is younger than the
youngest listed one, and every section committed after the sweep began is
younger than all of them. An eligible section is therefore allocated only
when no older eligible section waits in the queue, older meaning an earlier
arrival number modulo 2^30. Sections that wait for a pending entry take the
entries in C-plane order, and a section for a later symbol still never
blocks one for the current symbol.

A change of the symbol index makes other sections eligible. In every cycle in
which the index differs from the value that the queue registered in the
previous cycle, and in the cycle in which the ``cfg_clk`` domain leaves reset,
the queue discards the list, an offer that waits for an entry and the sweep
in progress, and drops the sweep's reads in flight. A new sweep then begins
at slot 0 with a new limit. The index changes at each symbol start, a load
from SYM_LOAD included, and when the configuration reset clears the counter.
An offer that the tracker accepts in that cycle is still allocated, although
the queue classified it against the previous symbol. A section listed
before a configuration reset is therefore never offered against the
restarted counter. The next sweep judges it against the new index and frees
it as late if that index puts it in the past (design review E-04).

Allocation rate
~~~~~~~~~~~~~~~

Allocation must keep up with the design's stated section rate, so that no
section goes late for want of a sweep. That rate is one-PRB sections on all
eight carriers, 273 x 8 = 2,184 sections in a symbol of 39,456 ``core_clk``
cycles with the queue full, which the packetizer can send.

The packetizer reads the queue once for each released section symbol, which
is p = 2,184 / 39,456 = 0.0554 reads a cycle at that rate. With the queue
full every slot is waiting, so each of these reads repeats a visit, and a
sweep of 128 slots takes 128 / (1 - p) = 135.5 cycles. The last record
returns after the read latency of 3 cycles, the K listed sections take K
offers, and one cycle starts the next sweep. A sweep that allocates K
sections therefore takes C = 139.5 + K cycles. One sweep is lost at each symbol start, which leaves
K x (39,456 - C) / C sections a symbol.

.. list-table::
   :header-rows: 1

   * - K
     - cycles a sweep
     - sections a symbol
   * - 8
     - 147.5
     - 2,132
   * - 9
     - 148.5
     - 2,382
   * - 10
     - 149.5
     - 2,629

A list of 8 falls short of the stated rate (design review E-03). K = 10 gives
20% above it, which covers sweeps that wait for a free entry and those that
lose cycles to bursts of packetizer reads.

Pending entries and release
---------------------------

``section_tracker`` has ``PENDING_ENTRIES`` entries, 29 in this
implementation (see Size). An entry holds the
carrier, the last PRB index of the section, the target symbol (start symbol
plus the symbol offset), the queue slot, the arrival number, the symbol
offset and the number of symbols.

Every PRB that the compressor writes produces an event of carrier, PRB index
and the low 6 bits of its symbol index. The event is registered and
duplicated once for each eight entries, and each entry compares it with its
carrier, last PRB and target symbol in one cycle. A match marks the entry
complete. When an entry is allocated or steps to a new target that is the
current symbol, and the compressor has already written the last PRB of that
carrier in the current symbol, the entry is complete at once.

At each symbol start, every entry that is not complete and whose target was
the symbol just ended has expired. The miss is counted, and the entry steps
to the next symbol if it has one left, or is freed with its queue slot.
Entries therefore target only the current or the next symbol, and 6 bits of
symbol index are enough to tell them apart from any PRB event. The symbol
start comes two ``core_clk`` cycles after the ``cfg_clk`` edge that takes
``sym_strobe``, and a PRB's event completes its entry five cycles after the
PRB's last pair is taken, so a section's last PRB must have its last pair
taken at least four ``core_clk`` cycles before the edge that takes the next
strobe. A later one finds the entry expired.

The oldest complete entry by arrival number is offered to the packetizer. The
pick visits four entries a cycle, so a round over the 29 entries takes eight
cycles. At the start of each round the pick takes a snapshot of the entries
that are active and complete. The round considers only entries of the
snapshot that are still active and complete when it visits them, and an
entry that is allocated again during the round leaves the snapshot. An entry
that completes during a round is first considered in the next round, which
adds at most one round (8 cycles at 29 entries) to the release latency. Among
the entries complete at the start of a round, the oldest is released first,
so two sections completed by one PRB event, or allocated in consecutive
cycles and complete at once, leave in arrival order (design review E-02).
Without the snapshot, a round that compares entries visited in different
cycles could pick the younger of the two.

The pick is held until its handshake, so an entry that completes later is
offered next even if it is older. A release that is accepted after the
entry's next symbol has started skips the symbols that have passed, counts
each in TRK_MISS, and lands on the current symbol with the already-written
check. A release carries the queue slot, the symbol
offset and whether it is the section's last symbol. After the release the
entry steps to its next symbol, or frees itself; the queue slot is freed once
the packetizer has read the section for its last symbol.

U-plane output
--------------

The packetizer reads the released section and splits it into packets of at
most PACKET.max_prb PRBs (52 after reset, 1 to 64), in PRB order. For each
packet it waits until the egress FIFO has room for the whole packet, writes the
header, then reads each PRB from the grid and checks its tag against the
section's frameId, subframeId, slotId and startSymbolId plus the offset. A
packet becomes visible on ``up_*`` only when every PRB has passed. The grid
reads run up to two PRBs ahead of the packing, also across a packet boundary,
and each tag is checked when its data returns, so a PRB read before the room
check of its packet is sent as it was read. A failed
tag check means the PRB was overwritten by a later symbol: the egress write
pointer rewinds to the start of the packet, SEQ_ID stays unchanged, the rest
of the section's release is dropped and UP_OVERRUN counts once.

.. list-table:: U-plane packet
   :header-rows: 1

   * - bytes
     - field
   * - 0
     - 8'h10
   * - 1
     - 8'h00, IQ data
   * - 2, 3
     - payload size, 12 + 28 x numPrbu, big-endian
   * - 4, 5
     - eAxC ID of the section
   * - 6
     - SEQ_ID, one counter for each carrier, from 0 after the core reset
   * - 7
     - 8'h80: E bit set, subsequence 0
   * - 8
     - byte 8 of the C-plane message
   * - 9
     - frameId
   * - 10, 11
     - subframeId (4), slotId (6), symbolId (6): startSymbolId plus the offset
   * - 12 to 14
     - sectionId (12), rb, symInc, startPrbu (10): the first PRB of the packet
   * - 15
     - numPrbu, the PRBs in this packet
   * - 16 onwards
     - 28 bytes for each PRB, as stored in the grid

A packet of n PRBs has 16 + 28n bytes. Byte b is ``up_tdata[8(b mod 8) +
7:8(b mod 8)]`` of beat ``b / 8``. ``up_tkeep`` has a bit for each valid
byte, all ones except on the last beat, which has ``up_tlast``. A 1-PRB packet
is 44 bytes, so its last beat has ``up_tkeep`` 8'h0F. The egress FIFO holds
512 words, two packets of 64 PRBs.

Macro clocks
------------

Each memory wrapper gates its macro's clock by the macro's own access, so a
macro port is clocked only in the cycles that use it. The gate is the
project's ``clock_gate`` wrapper. Its test enable (the cell's SE) is the
memory wrapper's new ``test_en`` input, which carries ``test_mode | scan_en``
as for every other gate.

.. list-table::
   :header-rows: 1

   * - wrapper
     - gate instance
     - enable
     - gated macro pin
     - instances
   * - ``sram_256x256``
     - ``u_clock_gate``
     - ``enable``, the macro's ``ce_in``
     - ``clk``
     - 9, grid banks 0 to 8
   * - ``sram_256x64``
     - ``u_clock_gate``
     - ``enable``, the macro's ``ce_in``
     - ``clk``
     - 2, egress macros 0 and 1
   * - ``sram_1r1w_128x64``
     - ``u_read_gate``
     - ``read``, the macro's ``ren_in``
     - ``rclk``
     - 2, section queue records, low and high
   * - ``sram_1r1w_128x64``
     - ``u_write_gate``
     - ``write``, the macro's ``wen_in``
     - ``wclk``
     - 2, section queue records, low and high

The gate latches its enable while CLK is low, so it passes exactly the edge on
which the macro samples the access. An idle macro gets no edge and holds both
its contents and its read data output. In release 1.2 an idle macro was
clocked with its enable low, and the models of the 256 x 256 and 256 x 64
macros drive an unknown word on the output in such a cycle. Neither the
unknown word nor the held one shows at a port, because every consumer of macro
read data captures it only in the cycle after its own access: the grid's read
register through ``read_select``, the egress prefetch buffer through
``read_pending_macro``, and the section queue's read register in the cycle
after ``macro_read``. A read and a write of one register file in the same
cycle open both of its gates on the same edge, so the read still returns the
old word. Every enable is 0 after every reset. The behaviour at every port is
therefore that of release 1.2, and release 1.2's bench applies unchanged.

In scan shift ``test_en`` is 1, every gate is open, and every macro sees
``scan_clk`` as in release 1.2. The gates hold no scanned state.

In the RTL every gate is the wrapper's ``ICGx1_ASAP7_75t_R``, which cannot
drive a macro clock pin of 25 fF (design review P-01). Placement finds each
clock gate whose output drives a macro clock pin (``clk``, ``rclk`` or
``wclk``) by query, and stops when a pin is driven by anything else or when it
finds other than 15 gates. Before global placement each gate is sized to
``ICGx8DC_ASAP7_75t_L`` and fixed beside its pin, in the row at the pin's
height on the side of the macro nearer the pin, just outside the halo. The
placer then brings the enable logic to the gate, and the wire to the macro pin
stays a few microns long. The gates are kept from repair. ICGx8DC was chosen
on release 1.3's layout, where ICGx5 came 12 to 22 ps late (see Enable
timing).

The tree builder gives a clock gate a branch of its own, and in run cts-1 such
a branch delivered a gate's clock at 135 ps with its registers 118 ps later
(design review R2-02). The clock tree stage therefore takes the 15 gates'
clock pins off the ``core_clk`` net and builds the register tree without
them. Each gate then joins the parent net of the register leaf nearest its
macro pin. A leaf is a buffer that drives register clock pins and no further
stage. A net's height counts the buffer and gate stages below it, and a gate
joins only a parent net of height one. A net of height two or more is a
trunk net, which feeds a stage with a tree of its own and is clocked a level
or more ahead of the leaves, so no gate joins one. The stage stops with the
gate's name when no such leaf is found.

A macro pin that leads the registers' mean arrival at SS by more than half a
delay buffer gets that delay in its gate's own branch, as BUFx2 (LVT)
buffers of about 25 ps each beside the gate, so that no shared net is
loaded. The aim is the mean and not the earliest register, so that the pin
keeps its place among the registers as routing widens their spread. The
``cfg_clk`` divider is left out of the mean. On the tree of run cts-4 no pin
led the mean, and no branch was padded.

.. list-table:: Macro clock pins on release 2.0's clock tree database, global route (run cts-4)
   :header-rows: 1

   * - macro pin
     - arrival, SS (ps)
     - gate's lead, SS (ps)
     - arrival, FF (ps)
     - gate's lead, FF (ps)
   * - egress macro 0 ``clk``
     - 310.9
     - 41.4
     - 184.9
     - 21.7
   * - egress macro 1 ``clk``
     - 316.5
     - 39.0
     - 189.4
     - 20.2
   * - grid bank 0 ``clk``
     - 339.1
     - 42.3
     - 205.8
     - 22.5
   * - grid bank 1 ``clk``
     - 331.6
     - 40.2
     - 201.8
     - 21.2
   * - grid bank 2 ``clk``
     - 339.5
     - 42.4
     - 206.1
     - 22.6
   * - grid bank 3 ``clk``
     - 336.2
     - 41.2
     - 202.7
     - 21.7
   * - grid bank 4 ``clk``
     - 323.8
     - 40.9
     - 191.7
     - 21.4
   * - grid bank 5 ``clk``
     - 321.4
     - 40.0
     - 187.2
     - 20.5
   * - grid bank 6 ``clk``
     - 321.5
     - 39.8
     - 191.2
     - 20.4
   * - grid bank 7 ``clk``
     - 321.2
     - 37.4
     - 191.1
     - 19.6
   * - grid bank 8 ``clk``
     - 323.3
     - 41.0
     - 191.4
     - 21.4
   * - record high ``rclk`` / ``wclk``
     - 329.7 / 329.9
     - 38.8 / 39.1
     - 196.0 / 196.1
     - 20.2 / 20.4
   * - record low ``rclk`` / ``wclk``
     - 326.2 / 326.0
     - 40.1 / 39.8
     - 194.0 / 194.0
     - 20.7 / 20.6

The clock report over every sink judges the tree (see Insertion and skew). A
gate moved from its leaf's parent net to a trunk net fails it with 128.6 ps
of skew at SS (run cts-4). A gate left on the tree builder's own branch is
not caught, because the builder puts a BUFx12f between the gate and its pin
and balances that branch with the registers (grid bank 4's pin at 326.6 ps at
SS).

The macro clock pins are held to the clock-pin slew of 60 ps at the typical
corner (see Floorplan) by the project's own clock-pin slew check, because the
sign-off's clock item counts register clock pins only.

Releases 1.3 and 1.3.1 placed the gates by the ECO eco2 on release 1.2's
routed layout, where each macro clock pin had been driven alone by a leaf
buffer (BUFx6f or BUFx12f). Each ICGx8DC took the leaf's place and input net,
and the leaf went. The gate has about the delay of those leaves, and every pin
but bank 5's stayed within 10 ps of its release 1.2 arrival at SS and FF (see
Enable timing). Grid bank 5's leaf hung on a trunk net
(``clknet_3_2__f_core_clk_root``) that also fed the section list, whose
registers were the latest of ``core_clk``, and a gate in the leaf's place took
them past the insertion limit (run eco2-4). That leaf therefore stayed on the
trunk and drove the gate alone, about 130 ps ahead of the other macro pins
(183.6 ps at SS in release 1.2). Release 1.3.1 moved that pin into the skew of
every sink with a BUFx2 (LVT) and a BUFx2 (RVT) on the branch from the leaf to
the gate, to 277.6 ps at SS and 157.0 ps at FF, where the skew over every sink
(69.2 ps at SS) and the hold into bank 5 at FF (+13.2 ps in both modes) kept
about equal room (run eco2-7). Release 1.2's ``core_clk`` insertion was within
3.2 ps of the limit, so the clock report was read again for every register
under each net that the ECO changed. Release 2.0 builds the gates into the
base tree, and bank 5's delayed branch is gone.

Power
~~~~~

The macro Liberty views charge 1.345 pJ on each clock edge whatever the
enable. Two edges a cycle at 1105.92 MHz make 2.975 mW for each clock pin and
44.6 mW for the 15 pins, out of the 96.4 mW that release 1.2 takes in the
bench's workload run (run signoff-14). A gated pin draws its clock power only
in its enabled cycles, so it saves 2.975 mW x (1 - d), where d is the static
probability of its enable. The duties below are those of the sign-off's
activity of release 1.2's routed netlist in the workload run (signoff-14).

.. list-table::
   :header-rows: 1

   * - macro pins
     - pins
     - enable duty d
     - of which writes
     - saving
   * - grid banks 0 to 7, ``clk``
     - 8
     - 0.0229 to 0.0232
     - 0.0116 to 0.0119
     - 23.25 mW
   * - grid bank 8, ``clk``
     - 1
     - 0
     - 0
     - 2.97 mW
   * - egress macros, ``clk``
     - 2
     - 0.368
     - 0.184
     - 3.76 mW
   * - register files, ``rclk``
     - 2
     - 0.1367 (one enable for both)
     -
     - 5.14 mW
   * - register files, ``wclk``
     - 2
     - 0.00162
     - 0.00162
     - 5.94 mW
   * - all
     - 15
     -
     -
     - 41.06 mW

The grid saves 26.2 mW of this. The workload never addresses bank 8, so its
clock stops for the whole run. The gates themselves see ``core_clk`` in every
cycle. The LVT Liberty view at TT (25 ps at CLK, 25 fF on GCLK) gives an
ICGx5 2.5 fJ a cycle while open and 0.4 fJ while closed, and an ICGx8DC
5.3 fJ and 0.7 fJ. Counted as open in every cycle, the 15 gates take 0.05 mW.
The leaf buffers that they replace took about as much, and the gated nets
switch less, which the derivation leaves out. Release 1.3 is therefore
expected at 96.4 - 41.06 + 0.05 = 55.4 mW in the workload run. The sign-off
of release 1.3 measured 55.0 mW (run signoff-15), with the same duties.

The ECO's own goal on power_mw is at most 58 mW, set before its first run.
It is the 55.4 mW of the derivation with 2.6 mW of room for the gates, any
logic that synthesis adds on the enable nets, any repair buffers, and for
activity that the run of the routed netlist distributes differently from
release 1.2's. The first estimate, which took a grid bank's clock at one
cycle in 27 from the compressor's full rate and the register file read
clocks as running through most of every sweep, was a saving of 30 to 35 mW,
and the design review estimated 37 to 39 mW for the workload. The measured
duties give more, because the workload leaves bank 8 idle, the register file
write clocks are enabled in 0.16% of cycles, and the read clocks in 14%.

The sign-off's power check counts the gating because it takes the activity
of each gated clock pin from the workload run. It adds the specification's
per-macro figure (3.5, 1.5 and 1.2 mW) whatever the clock does, and the
macros have only a typical Liberty view, so every macro power figure here is
an estimate.

Enable timing
~~~~~~~~~~~~~

The enable must now meet the gate's setup at the gate's clock pin, which
leads the macro's clock pin by the gate's delay. An enable path therefore
loses that lead plus the gate's setup, less the macro's own setup of 50 ps.
The figures below come from the kit's NLDM Liberty views of the sequential
and buffer cells by bilinear interpolation, for 25 fF on the output (the
macro clock pin, without wire) and a transition at CLK of 40 ps at SS, 25 ps
at TT and 20 ps at FF. The ENA transition is taken equal to that of CLK, and
the setup is the larger of the rising and falling ENA figures.

.. list-table::
   :header-rows: 1

   * - cell
     - CLK to GCLK rise, SS / TT / FF (ps)
     - GCLK rise transition, SS / TT / FF (ps)
     - ENA setup, SS / TT / FF (ps)
   * - ``ICGx5_ASAP7_75t_L``
     - 55.3 / 37.2 / 27.7
     - 65.3 / 42.8 / 31.2
     - 54.2 / 35.4 / 28.5
   * - ``ICGx8DC_ASAP7_75t_L``
     - 36.2 / 24.2 / 17.8
     - 40.9 / 26.5 / 19.2
     - 91.6 / 56.2 / 39.5
   * - ``ICGx1_ASAP7_75t_R``
     - 183.6 / 113.9 / 76.5
     - 356.6 / 219.7 / 149.2
     - 70.9 / 46.4 / 30.4
   * - ``BUFx6f_ASAP7_75t_L``, leaf
     - 44.7 / 29.8 / 22.0
     - 53.9 / 35.5 / 26.0
     -
   * - ``BUFx12f_ASAP7_75t_L``, leaf
     - 34.6 / 23.5 / 17.9
     - 32.2 / 22.1 / 17.1
     -

The wrapper's RVT gate is over the library's transition limit of 320 ps at SS
(179.3 ps of delay and 356.7 ps of transition with 20 ps at CLK), and it
would take about 190 ps from every enable path. The sized gates keep the
transition at TT within 60 ps before wire. The ENA hold of both sized gates
is negative at every corner (-12.9 ps for ICGx5 and -13.9 ps for ICGx8DC at
FF). At SS an ICGx5 costs an enable path 55.3 + 54.2 - 50 = 59.5 ps and an
ICGx8DC 36.2 + 91.6 - 50 = 77.8 ps.

In release 2.0 every gate is an ICGx8DC beside its pin (see Macro clocks).
The gates' enables and every path into and out of a macro are read on the
clock tree database with the wires of a global route, in the functional mode,
setup at SS and hold at FF (run cts-4). The gates lead their macro pins by
37.4 to 42.4 ps at SS. Every item meets:

.. list-table:: Release 2.0, clock tree database, functional mode (run cts-4)
   :header-rows: 1

   * - item
     - setup slack, SS (ps)
     - hold slack, FF (ps)
   * - enables of the grid banks' gates
     - +93.7 (bank 0) to +257.6 (bank 2)
     - +118.0 to +152.9
   * - read enables of the register files' gates
     - +171.7, +168.5
     - +132.0, +131.1
   * - write enables of the register files' gates
     - +471.7, +469.5
     - +124.4, +124.5
   * - enables of the egress macros' gates
     - +229.6, +239.8
     - +105.4, +131.7
   * - into the grid banks
     - +118.7 (bank 6 address) to +266.8
     - +17.5 to +31.5
   * - out of the grid banks
     - +95.7 (bank 5 to the read register) to +172.5
     - +211.3 to +223.1
   * - into the register files
     - +166.1, +168.3
     - +15.6, +18.2
   * - out of the register files
     - +484.2, +547.0
     - +175.5, +180.0
   * - into the egress macros
     - +251.4, +316.6
     - +18.6, +21.4
   * - out of the egress macros
     - +481.6, +502.4
     - +186.3, +192.9

The least enable slack is +93.7 ps at SS, at grid bank 0's gate. The
register files' read enables, which release 1.3.1 met by +10.9 and +13.1 ps,
have +171.7 and +168.5 ps here, with the enable logic placed toward the gates
(run place-3). No enable needs design review P-02's fallback, so no access is
decoded from a register one cycle earlier, and the RTL stays as folded (see
RTL freeze). The macros have only a typical Liberty view, which the
constraints derate by 10%, so the paths into and out of the macros are
estimates. These figures come before routing.

Releases 1.3 and 1.3.1 placed the gates on release 1.2's routed layout, and
their enable paths were budgeted and read as follows.

.. list-table:: Enable path budget at SS, release 1.3
   :header-rows: 1

   * - macro pins
     - gate
     - cost (ps)
     - enable slack at the macro pin, release 1.2 (ps)
     - estimate at the gate (ps)
     - read at the gate, run eco2-1 (ps)
   * - grid banks 0, 2 to 4, 6 to 8
     - ICGx5
     - 59.5
     - +124.2 (bank 3)
     - +64.7
     - +70.9 (bank 3)
   * - grid banks 1 and 5
     - ICGx8DC
     - 77.8
     - +124.2 or more
     - +46.4 or more
     - +86.5 (bank 5)
   * - egress macros
     - ICGx5
     - 59.5
     - +124.2 or more
     - +64.7 or more
     - +168.8 (macro 0)
   * - register files, ``rclk``
     - ICGx5
     - 59.5
     - +74.8 (low), +75.6 (high)
     - +15.3, +16.1
     - +31.1 (low), +32.9 (high)
   * - register files, ``wclk``
     - ICGx5
     - 59.5
     - not read
     -
     - +455.2 (low), +531.3 (high)

The slack at the macro pin is that of the enable at its ``ce_in``,
``ren_in`` or ``wen_in`` in release 1.2. Bank 3 has the lowest chip enable
slack of all 11 macros, which bounds the rows without a figure of their own.
The estimate charges the whole gate delay as lead against release 1.2's
arrival, and its slews are assumed. On the layout the gate's clock pin sits
on the leaf's input net, and the macro pin arrives a few picoseconds later
than in release 1.2, so the readings come out 6 to 17 ps better. The
readings decide.

Run eco2-1 read the enable paths and the macro pin arrivals on release 1.2's
layout with the sign-off's parasitics and 5% OCV, with trial gates put in
place of the leaves in a timing session. The new nets have no wire
parasitics, so these figures are estimates before routing.

.. list-table:: Macro clock pins with trial gates, run eco2-1
   :header-rows: 1

   * - macro pin
     - leaf
     - gate
     - arrival in release 1.2, SS / FF (ps)
     - arrival with the gate, SS / FF (ps)
     - enable setup slack at the gate, SS (ps)
   * - egress macro 0 ``clk``
     - BUFx6f
     - ICGx5
     - 317.4 / 187.2
     - 324.8 / 190.1
     - +168.8
   * - egress macro 1 ``clk``
     - BUFx6f
     - ICGx5
     - 318.5 / 191.2
     - 323.8 / 191.6
     - +247.8
   * - grid bank 0 ``clk``
     - BUFx6f
     - ICGx5
     - 317.7 / 190.4
     - 323.0 / 190.7
     - +163.0
   * - grid bank 1 ``clk``
     - BUFx12f
     - ICGx8DC
     - 310.0 / 188.0
     - 304.8 / 182.3
     - +123.9
   * - grid bank 2 ``clk``
     - BUFx6f
     - ICGx5
     - 317.1 / 189.8
     - 323.0 / 190.7
     - +101.0
   * - grid bank 3 ``clk``
     - BUFx6f
     - ICGx5
     - 318.3 / 188.7
     - 322.8 / 188.2
     - +70.9
   * - grid bank 4 ``clk``
     - BUFx6f
     - ICGx5
     - 311.8 / 181.7
     - 315.1 / 179.6
     - +217.0
   * - grid bank 5 ``clk``
     - BUFx12f
     - ICGx8DC
     - 184.8 / 109.0
     - 182.6 / 104.3
     - +86.5
   * - grid bank 6 ``clk``
     - BUFx6f
     - ICGx5
     - 315.2 / 186.4
     - 323.3 / 189.3
     - +227.7
   * - grid bank 7 ``clk``
     - BUFx6f
     - ICGx5
     - 314.5 / 182.8
     - 320.3 / 183.7
     - +201.0
   * - grid bank 8 ``clk``
     - BUFx6f
     - ICGx5
     - 314.4 / 184.0
     - 315.1 / 179.6
     - +208.6
   * - record high ``rclk``
     - BUFx6f
     - ICGx5
     - 320.9 / 187.9
     - 326.4 / 188.1
     - +32.9
   * - record high ``wclk``
     - BUFx6f
     - ICGx5
     - 321.2 / 188.2
     - 326.4 / 188.1
     - +531.3
   * - record low ``rclk``
     - BUFx6f
     - ICGx5
     - 322.4 / 190.3
     - 330.3 / 192.8
     - +31.1
   * - record low ``wclk``
     - BUFx6f
     - ICGx5
     - 322.7 / 190.6
     - 330.3 / 192.8
     - +455.2

These readings came before routing. On the routed ECO layout ICGx5 came 12 to
22 ps late at SS, because its clock-to-output delay on the macro pin is about
11 ps longer than a BUFx6f's and its output wire adds 3 to 5 ps (run eco2-3).
ICGx8DC was then taken at every leaf, with bank 5's leaf kept for the reason
given above (runs eco2-4 and eco2-5). The ECO layout's own checks read, on the
final parasitics:

.. list-table:: Macro clock pins, release 1.2 and release 1.3
   :header-rows: 1

   * - macro pin
     - arrival SS, 1.2 / 1.3 (ps)
     - arrival FF, 1.2 / 1.3 (ps)
   * - egress 0, 1 ``clk``
     - shifts of -3.4, -5.5
     - shifts of -0.6, -2.4
   * - grid banks 0 to 4, 6 to 8 ``clk``
     - shifts of -3.6 to +6.8
     - shifts of -0.9 to +4.2
   * - grid bank 5 ``clk``
     - 183.6 / 211.6 (+28.0)
     - 108.3 / 124.6 (+16.3)
   * - register file high ``rclk``, ``wclk``
     - +8.2, +8.6
     - +5.8, +6.3
   * - register file low ``rclk``, ``wclk``
     - -0.1, +0.4
     - +1.0, +1.5

In release 1.3 bank 5 was the one pin over the 10 ps bound. Release 1.3.1
moves it by design to 277.6 ps at SS and 157.0 ps at FF (see Macro clocks),
and the other 14 pins keep their release 1.3 figures within 0.2 ps.

In releases 1.3 and 1.3.1 every enable path meets its gate's setup at SS
with OCV, so no enable is decoded from a register one cycle earlier, and eco2
adds no register and changes no scan chain (design review P-02). The register
files' read enables are the tightest. With ICGx8DC they meet the gate only after setup repair has
buffered their paths. Release 1.3 repaired on the router's own timing, which
read them 30 ps worse than the sign-off (19 ps from its extraction, 11 ps
from timing the inputs of a gate that carry one signal as switching
together), and placed 31 buffers. Release 1.3.1 repairs on the parasitics of
the sign-off's extractor, with the inputs timed one by one, in sessions of one
corner each, where the ECO session reads within 1 ps of the sign-off (run
eco2-7). On that timing the routed gates left the read enables at -25.8 and
-23.6 ps, and 12 buffers take them to +10.9 and +13.1 ps at the sign-off,
against a repair margin of 5 ps.

Floorplan
---------

The core holds the synthesized standard cells and the 13 macros at the
starting utilization of 56%, in a rectangle of 1.25:1 with its long edges
north and south, rounded up to whole sites and rows. A margin of 2.16 um on
every side carries the pins.

The outline is frozen with the RTL. Release 2.0's frozen netlist has
6,343.9 um2 of standard cells, 5.5% more than release 1.1's, mostly for the
section list, and the macros take 27,103.3 um2, so the core needs
(6,343.9 + 27,103.3) / 0.56 = 59,727 um2. A 1.25:1 rectangle of that area is
273.24 x 218.59 um. Rounded up to whole sites of 0.054 um (5,060) and rows of
0.27 um (810), the core is 273.24 x 218.70 um, and with the margin the die is
277.56 x 223.02 um (run freeze-1). Release 1.x's outline, which releases 1.1
to 1.3.1 share, came by the same rule from release 1.1's frozen netlist.
Later netlists keep the outline and the pins. Release 2.2's netlist has
6,850.7 um2 of standard cells, for its 30-bit arrival numbers, and starts at
(6,850.7 + 27,103.3) / 59,757.6 = 56.8% of the core.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.x
     - release 2.0
   * - standard-cell area at synthesis
     - 6,015.3 um2
     - 6,343.9 um2
   * - macro area
     - 27,103.3 um2 (9 x 2,793, 2 x 702, 2 x 281)
     - 27,103.3 um2
   * - core
     - 271.944 x 217.62 um, 59,180.5 um2
     - 273.24 x 218.70 um, 59,757.6 um2
   * - die
     - 276.264 x 221.94 um, 61,314.0 um2
     - 277.56 x 223.02 um, 61,901.4 um2

The die of release 2.0 is 1.0% larger. The floorplan check holds the placed
design to the frozen core and die as well as to the rule.

The nine grid macros stand against the south edge in two rows of five
columns, starting 35 um east of the core edge, beyond the lane band. Columns
1, 3 and 5 are mirrored, so columns 2 and 3 and columns 4 and 5 stand back to
back, and every pin edge faces a 12 um channel or the east band. Bank 8 stands
alone in column 3, and the free slot above it holds the read register and the
last levels of the bank mux. The two egress macros and the two register files
stand flush with the east edge above a 40 um corner for the configuration
registers, with their pins facing west. Every macro keeps a 2 um halo. The
clock gate of each macro clock pin is fixed beside that pin, just outside the
halo (see Macro clocks). Each grid bank's gate stands at the top of its pin
edge, and the gates of the section queue and egress macros
stand west of their macros in the east band (run place-3).

Placement holds the ``cfg_clk`` domain in the corner below the east band,
beside the ``axil_`` pins: every register behind the ``cfg_clk`` mux,
including the port registers and the ``cfg_clk`` reset synchronizer, and the
logic between them. Left free, placement spread these registers over 120 um
of the east side, and the tree that reached them clocked the last one 43 ps
after the first.

The section list's registers and gates have no region of their own and stand
between the tracker and the section queue control beside the parser, as the
data flow places them. In run place-3 the list's registers are at about
(167, 180) um, the tracker at (135, 150) um and the queue's slot states at
(243, 156) um.

The lane band is the west 35 um of the core, divided into four regions, one
for each lane beside its pins, each holding the lane's registers and the
logic between them. The capture registers stand within 6 um of their pins.
Only registers keep their unit's name, so a logic cell joins a lane's region
or the ``cfg_clk`` corner when every register or joined cell beside it on its
signal nets belongs there and no port or macro is beside it. Three rounds take
the logic up to three cells from the registers. Nets of wide signals, such as
clocks, resets and enables, are passed over, and a net counts as wide when
the whole buffer and inverter tree that it belongs to has more than 32 pins.
Synthesis splits the core reset into inverter copies of about eight loads.
When nets were judged one by one, a copy that served both lane 3 and the
section queue carried four of the queue's enable gates into lane 3's region,
where the legalizer pinned them at the region's edge and ``core_clk`` missed
by 139.3 ps (run place-3). The legalizer also keeps every cell that is not a
member out of a region, so each port buffer joins the region that holds its
pin. Before this, the buffers of the lane, scan and ``axil_`` pins landed 35
to 75 um from their pins (run place-3). The clock tree stage removes the regions, so that its
clock, hold and repair buffers can stand beside their loads.

Pins are on M4 on the west and east edges and on M5 on the north and south
edges: the lanes north to south in the quad's order with ``fwd_clk`` between
lanes 1 and 2, ``core_clk`` at the middle of the north edge with the
time-domain outputs west of it and the frequency-domain inputs east of it,
the C-plane and U-plane streams on the east edge, resets and scan below the
lane band, and AXI4-Lite in the south-east corner, led by ``cfg_phase``,
which runs from there to the ``cfg_clk`` divider. Every pin keeps its edge
and its place along that edge in release 1.3.1's pin order, and its position
follows the outline through the same queries. The floorplan check compares
the order pin by pin.

The power grid has M1 rails with M2 follow pins, M5 straps at a pitch of
5.4 um, M6 straps at 10.8 um, sparse M7 straps at 10.8 um that join M6 to an
M8 and M9 mesh at 5.4 um, and the macros' M4 supply pins joined by the M5
straps. Only M6 carries horizontal signals over the grid macros, whose read
data pins lie within 41 um of the south edge on five pin edges, so its straps
stand twice as far apart as M5's: at 5.4 um the bottom ends of the pin
channels facing banks 2 and 8 asked for 134% of what detailed routing can
fill (run route-7). The chip's
bumps stand on a 40 um grid over the block, VDD and VSS alternating, and each
feeds the M9 straps under its 16 um pad. The register files and egress macros
of the east band have M5 straps at 1.08 um of their own, and the register
files, which draw the most current for their size, M7 straps at 2.16 um too. Signals route on M2 to M7.

The clock muxes stand beside their clock pins. ``core_clk`` enters at the
middle of the north edge, and its tree feeds every ``core_clk`` register and
the macros' clock pins, which hang on the register tree rather than on a
tree of their own. Each macro clock pin is driven by its own clock gate
beside the pin, on the parent net of a register leaf (see Macro clocks). The
``cfg_clk`` divider and mux stand on their own branch from the ``core_clk``
root, a fifth of the way towards the middle of the
``cfg_clk`` registers, and the ``cfg_clk`` tree runs from there to the
corner and spreads only inside it, so the ``cfg_clk`` registers are clocked
within a few picoseconds of each other and close to the ``core_clk``
registers. ``fwd_clk`` has its own tree in the lane band. In test ``scan_clk``
reaches each tree through its mux, with delay on the branches so that the
domains are clocked close together, since every domain captures on the same
``scan_clk`` pulse. The trees are built for 45 ps of slew, which keeps
every clock pin under the 60 ps that sign-off allows at the typical corner.

Scan
----

Every register is a scan register except the reset synchronizers and the
lane FIFO write side's asynchronously cleared registers. There are 16 chains,
none crossing a clock domain and none longer than 1,000 registers: six on
``fwd_clk`` (842 or 843 registers each, the lanes mixed), one on ``cfg_clk``
(314) and nine on ``core_clk`` (822 to 825 in release 1.2, whose ECO
stitches its 521 new registers into these chains by
location; 765 or 766 in release 1.1). Release 1.3 keeps release 1.2's
chains, because its macro clock gates hold no scanned state. Six ``fwd_clk`` chains rather
than seven make the longest chain 843 registers instead of 863. The split by
domain is kept in one constraints file that the stitcher, both modes'
constraints, the shift simulation and the floorplan check read. Chains are
stitched by location after the first global placement and, since release
2.1, stitched again once the clock trees stand: each domain's registers keep
their chains' lengths and scan ports and are ordered leaf by leaf, the clock
leaves along the placement's serpentine path by their centres. A hop between
two registers of one leaf needs no hold delay for the skew between branches.
In release 2.1, 11,554 of the 12,765 hops stay on one leaf, against 4,279 in
release 2.0.1's order. The falling-edge lane capture registers start their
chains, ahead of every rising-edge register, so that each keeps its own bit
through a load, a capture and an unload; no chain ends on a synchronizer's
first stage. ``scan_en`` has its own buffer tree, with 16 scan enables on
each leaf buffer.

The capture cycle pulses ``scan_clk`` once with ``scan_en`` at 0 and
``test_mode`` at 1, and every domain captures on that pulse (see Modes). Both
modes hold ``scan_en`` by case analysis, so the project times its tree apart
(``make scan_enable``). In release 2.0.1 it takes 352.5 to 883.8 ps at SS
from the pin to the 12,781 scan enable pins, against the 5000 ps
``scan_clk`` period (run signoff-23). The falling-edge lane registers at the
chain heads take ``scan_en`` half a period after the rising edge, so
``scan_en`` may change at the pin from a rising edge to 1500 ps after it,
which leaves 232.6 ps of setup at SS. The clock gates' test enables take
``test_mode`` too and do not switch at capture.

Registers
---------

See the register map in the interface description.

Lane FIFO sizing
----------------

The fill of a lane FIFO is the number of entries written and not yet read
or skipped. It is measured by the read side just before the read of unit 5,
as the write count that it has seen minus its read pointer. With the packed
mapping, 64 sample units arrive in 230.4 ``core_clk`` cycles while the read
schedule takes 51.2, and the 16 units from 69 to 4 then arrive while the
remaining 12.8 samples are read. Measured at the read of each carrier A
sample, the fill therefore rises by half an entry per 9-cycle frame, from
its value at unit 5 to 15.5 entries more at unit 67, and falls back by 16
when the read pointer skips units 69 to 4 and moves to unit 5 of the next
basic frame.
The read of unit 5 also takes unit 0 of the same basic frame for the marker
check and the BFN, so the five entries before the read pointer must still
be intact at that moment.

The read side sees the write pointer 2 to 4 ``core_clk`` cycles after the
write. This is two ``sync_cell`` stages, one register that accepts only a
single step of the Gray code, and up to one cycle of phase between the
clocks. The write side sees the read pointer through the stepping pointer,
which trails the real read pointer by up to 17 entries after each skip and
catches up at one entry per cycle. It then passes two ``sync_cell`` stages on
``fwd_clk``, so the write side's view of the fill is too high by the step
lag plus 2 to 3 ``fwd_clk`` cycles. The phase between the clocks may
wander by up to one ``fwd_clk`` cycle after lock, which moves every fill
figure by up to one entry either way.

The figures below were counted cycle by cycle over one basic frame, at every
phase between the clocks in steps of 0.2 ``core_clk`` cycles, with either
outcome of a metastable synchronizer stage and with the wander at its
limits.

.. list-table::
   :header-rows: 1

   * - quantity
     - entries
   * - fill seen before unit 5 when lock starts
     - 7 to 9
   * - fill seen before unit 5 in lock, with wander
     - 6 to 10
   * - lowest fill seen at any read in lock
     - 5
   * - highest fill seen at any read in lock
     - 25
   * - highest occupancy of the storage, unit 0 of the frame included
     - 26
   * - highest fill in the write side's view
     - 28
   * - fill band, checked before each read of unit 5
     - 5 to 11

Lock starts at the first carrier A slot at which the fill seen is 7 or more,
so the fill is 7 to 9 when lock begins. This target centres the margins. The
read side keeps 4 entries above an underflow, the write side's view stays 4
entries below its full test at 32, and the storage keeps 6 rows free. A
16-entry FIFO cannot hold the occupancy of 26, so the depth is 32. A drift of
two entries from the lock phase leaves the band and realigns the lane, which
happens before either limit is reached.

Overflow is detected on the write side. A write is flagged when the write
pointer minus the read pointer that the write side has seen is 32 or more.
Because that read pointer is never ahead of the real one, a real overwrite
is never missed, and because the view stays at 28 or below while the fill
is in the band, the test raises no false alarm there. The flag is a level
that crosses through ``sync_cell``. The read side sets the sticky overflow
flag, drops a locked lane to hunt and counts a relock, and runs the empty
handshake below, which clears the flag. Samples read in the 2 to 4 cycles
before the flag arrives may come from overwritten rows. Underflow is
detected on the read side, when a scheduled read in lock finds a fill of 0
or a read pointer past the write count. That read gives no sample, the
sticky underflow flag is set, and the lane drops to hunt and runs the empty
handshake. The read has moved the read pointer past the writes, by 17 at the
skip of units 69 to 4, and without the handshake the write side would take
that lead for a full FIFO once a stopped ``fwd_clk`` runs again. A skip that
finds fewer than 17 entries also leaves the pointer past the writes. In lock
the next read then underflows, and a lane that leaves lock at that skip runs
the handshake at once. A flag that
is set and cleared in the same cycle stays set.

The empty handshake runs after every core reset, after the read side sees
the lane-alive flag fall, after a Gray step of the write pointer that is not
a single step, after an overflow, after an underflow, and when a lane out of
lock has its read pointer past the write count. The write pointer, the acknowledge and
the lane-alive flag are the only registers cleared asynchronously by the
``fwd_clk`` reset, and that reset also stops the writes at once.

.. list-table::
   :header-rows: 1

   * - step
     - action
     - cycles
   * - 1
     - read side raises the request and holds both of its pointers at 0
     - from the first cycle of the cause
   * - 2
     - write side sees the request, holds its pointer at 0 and raises the
       acknowledge
     - 2 to 4 ``fwd_clk``
   * - 3
     - read side sees the acknowledge with the lane-alive flag and drops the
       request
     - 2 to 4 ``core_clk``
   * - 4
     - write side sees the request fall, drops the acknowledge and writes
       from entry 0
     - 2 to 4 ``fwd_clk``
   * - 5
     - read side sees the acknowledge fall and lets the lane leave down
     - 2 to 4 ``core_clk``

The handshake takes 4 to 8 ``fwd_clk`` and 4 to 8 ``core_clk`` cycles, which
is 18 to 37 ``core_clk`` cycles. Steps 2 and 3 proceed during a core reset, so
after a core reset of 16 cycles the lane leaves down about 11 cycles after
the reset ends, and after a ``fwd_clk`` reset about 25 cycles after the pin
is released. Hunt then needs four markers, and lock follows 900 to 1,250
``core_clk`` cycles after the end of either reset, by where the first marker
falls. While ``fwd_clk`` is stopped the handshake waits at step 2 or 4, and
the read side uses nothing from the write side but the lane-alive flag and
the acknowledge, which the asynchronous clear has made known.

The minimum reset lengths of the reset table hold for the lanes. The lane
logic on ``core_clk`` needs a single cycle of its delayed reset, and the
request is raised again from the reset state, so 16 ``core_clk`` cycles are
enough. The ``fwd_clk`` reset clears the pointer, the acknowledge and the
lane-alive flag at its assertion. The flag stays low until the third ``fwd_clk``
edge after the release, at least 7 ``core_clk`` cycles, so the read side
always sees it fall. Four ``fwd_clk`` cycles while the clock runs, or any
length while it is stopped, are therefore enough.

Size
----

``PENDING_ENTRIES`` is chosen to bring the routed layout nearest to the
planned 50,000 placed cells. Two syntheses of the same RTL that differ only
in the parameter give 35,457 cells at 24 entries and 39,031 at 48, which is
149 cells an entry. The routed layout of run signoff-8 had 46,670 cells for a
synthesis of 33,791, a ratio of 1.381. At that ratio 50,000 placed cells
need 36,203 synthesized cells, five entries above 24, so the value is 29.
The synthesis at 29 entries has 35,391 cells, fewer than at 24, because the
synthesized count moves by several hundred cells from run to run, which is
why the value is taken from the slope between 24 and 48 and not from single
runs. The routed count at 29 entries is given in the release notes
(Release 1.1).

The order fix of the section queue costs 1,666 synthesized cells at 24
entries (33,791 before it), about eleven entries' worth, so the value lies
below the 36 to 48 that the earlier figures suggested.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 24
     - cells at 29
     - cells at 48
     - registers at 29
   * - four lanes
     - 11,149
     - 11,127
     - 11,676
     - 5,716
   * - section tracker
     - 5,525
     - 6,488
     - 10,272
     - 1,878
   * - section queue
     - 5,540
     - 5,264
     - 5,817
     - 756
   * - compressor
     - 2,724
     - 2,742
     - 2,740
     - 1,214
   * - packetizer
     - 2,694
     - 2,694
     - 2,769
     - 950
   * - grid control and bank mux
     - 1,686
     - 1,686
     - 1,691
     - 267
   * - configuration registers
     - 1,386
     - 1,382
     - 1,410
     - 312
   * - egress FIFO
     - 1,353
     - 1,353
     - 1,375
     - 479
   * - C-plane parser
     - 957
     - 945
     - 945
     - 363
   * - event counters
     - 785
     - 786
     - 783
     - 192
   * - TD scheduler
     - 420
     - 422
     - 421
     - 181
   * - top level and clocks and resets
     - 657
     - 657
     - 677
     - 13
   * - total, unit synthesis
     - 34,876
     - 35,546
     - 40,576
     - 12,321

The per-unit counts come from a second synthesis that keeps each unit's
name in its cells, so their totals differ from the flat syntheses above.

RTL freeze
----------

The RTL of release 2.0 is frozen as folded at commit fb5c34b (run fold-1),
with no change after it (run freeze-1). The one change foreseen before the
freeze was design review P-02's fallback, which decodes a macro access from a
register one cycle earlier where a gate's enable cannot meet the gate's
setup. The reading of the enables called for none, since the least slack
on the clock tree database is +93.7 ps at SS (see Enable timing).
``PENDING_ENTRIES`` stays 29 (design review R2-04). At the freeze the outline
of the Floorplan section was derived again from the frozen netlist, and the
floorplan check took its core and die. The locked limits now hold that
outline (design review R2-03). A later change to the RTL needs a reason from a
sign-off report, the design review or a failing test, and the run record
that follows it names that reason. One followed, with no change to the
logic: the tracker's assertion ``sweep_in_range`` (commit ac74345), which
holds that the sweep index names one of the 29 entries whenever a merge ends.
The equivalence job takes an unknown of the RTL as any value, and the pick's
read of the taken flags at an index past the last entry is such an unknown,
so the job is sound only while that index stays in range (design review
R2-08, run equiv-1). Synthesis gives the same 37,441 cells.

Release 2.2 changes the RTL for three faults that the bench shows on release
2.1 (run faults-1), and for two findings of the design review of the mends.
The outline stays the one frozen with release 2.0, so the 2.2 netlist starts
at 56.8% in it (see Floorplan).

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - bd13537
     - 30-bit arrival numbers in the record bits of the start index; the
       symbol counter stepped on the edge that takes ``sym_strobe``; the
       lane FIFO restarted by a lock read that finds it empty
     - ``queue_reuse``, ``arrival_window``, ``strobe_timing`` and
       ``fwd_stop`` fail on release 2.1
   * - 5b65c64
     - the arrival marks cleared by a dropped message that opened a block;
       the lane FIFO restarted when a lane out of lock has its read pointer
       past the writes
     - design review R22-02 and R22-03

Release 1.1's RTL was frozen as of commit 3c38b6b, and release 1.x's outline
with it, which releases 1.1 to 1.3.1 share. Releases 1.2 to 1.3.1 left this
RTL in place and applied their changes to a copy in the build, and their ECOs
placed the changed logic on the routed databases of releases 1.1 and 1.2. For
release 2.0, ``rtl/`` holds release 1.2's changes to the queue and the
tracker and release 1.3's change to the memory wrappers directly, equal file
for file to the copy that release 1.3.1's build made (run fold-1), and the
block is laid out afresh from it.

Release 1.1's RTL was first frozen at commit 7e53dc5 with 24 pending entries.
Three changes followed, each with its reason, before its freeze at commit
3c38b6b:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 07a34a0
     - 12-bit arrival numbers with the hold on the next block of numbers;
       the pick's winner of four registered
     - design review RZ-03 (release order past 128 arrivals); the wider
       compare was the synthesis estimate's slowest path
   * - 6d9b348
     - ``PENDING_ENTRIES`` 29
     - the size rule, design review RZ-01 (run record size-1)
   * - 3c38b6b
     - ``cfg_phase`` registered at its pin
     - setup miss of 5.1 ps at SS in run signoff-9, design review R-10
