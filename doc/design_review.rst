Quandary-FHC design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below was shown with a failing case and fixed in the
plan or the specification. The last column names the bench run (``+test=``),
sign-off item or project script that covers it. A second pass over the plan
found the faults R-01 to R-06, the first synthesis R-07, and the whole
sign-off runs of the routed layout R-08 and R-09. A review of the resize to
the size rule found RZ-01 to RZ-05, and the resized layout R-10 and R-11, and the bench for the resized design R-12.
The release 1.0 layout and the bench's configuration reset with held pending
entries found R-13 and R-14. Release 1.2 fixes R-12 and R-14 with the
functional ECO eco1, whose own review follows the table. The power recovery
ECO eco2 of release 1.3 has its own review after that, and the revision of
eco2 that closes release 1.3 (release 1.3.1) has the next one. The re-spin of
release 2.0, which folds both ECOs into the RTL and lays the block out
afresh, has the next one (R2-01 to R2-04), with the findings of its routing
and closure (R2-05 to R2-08). A proposed change to the test-mode constraints
has the next one (T-01 to T-05), which release 2.0.1 covers, and the RTL mends
of release 2.2 the last one (R22-01 to R22-07).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A 16-deep lane FIFO overflows in every basic frame: 64 sample units
       arrive in 230 core cycles while 51 leave, and the write side sees the
       read pointer three ``fwd_clk`` cycles late.
     - serious
     - 32-deep FIFO, the read pointer skips the non-sample units in one step,
       depth and fill band derived in the specification (Lane FIFO sizing).
     - ``workload``: packed mapping with phase wander, overflow, underflow
       and relock counters stay 0, ``td_samples_per_kcycle`` at 888
   * - DR-02
     - Two ``fwd_clk`` scan chains of 800 cannot hold the 4,480 FIFO storage
       registers plus capture.
     - serious
     - 16 chains by domain: one per lane on ``fwd_clk``, one on ``cfg_clk``,
       eleven on ``core_clk``, at most 800 each.
     - floorplan and scan check in CI; scan shift simulation on the routed
       netlist
   * - DR-03
     - No port gave ``cfg_clk`` or its phase, so the block's divider could
       rise one ``core_clk`` cycle away from the chip's AXI master and miss
       ``axil_awvalid`` by 90 ps. The divider had no defined state.
     - serious
     - ``cfg_phase`` input; the divider loads it every cycle and is never
       reset.
     - ``reset_phase``; four-state simulation with no unknown control output;
       sign-off port budgets
   * - DR-04
     - A 273-PRB section is a 7,660-byte packet against a 4,096-byte egress
       FIFO, so a tag failure at PRB 146 cannot be dropped cleanly.
     - serious
     - Packets of at most PACKET.max_prb PRBs (52, at most 64), visible only
       when every PRB passed; rewind, SEQ_ID unchanged, rest dropped and
       counted.
     - ``backpressure``
   * - DR-05
     - A stopped ``fwd_clk`` left the write side unreset under a synchronous
       reset; the unknown Gray pointer reached the core side.
     - serious
     - Write pointer, acknowledge and lane-alive flag cleared asynchronously;
       the core side waits for alive and acknowledge.
     - ``fwd_stop``; four-state simulation with ``fwd_clk`` stopped
   * - DR-06
     - A section of numSymbol 14 was released without its symbol, so 13 of
       14 packets failed the tag check.
     - serious
     - Each release carries the symbol offset; header and tag check use
       startSymbolId plus the offset.
     - ``workload`` with numSymbol 14 sections, every byte compared
   * - DR-07
     - Sign-off holds port registers within 30 ps of their mean arrival,
       tighter than the 80 ps skew target.
     - serious
     - Port registers of each clock fed from matched taps.
     - sign-off timing, clocks item; the project's skew script
   * - DR-08
     - The egress macros hold 64 bits, so ``tlast`` and ``tkeep`` had no
       storage.
     - minor
     - Packet-length FIFO in registers beside the macros.
     - byte comparison of every packet with ``tkeep`` and ``tlast``
   * - DR-09
     - Entries allocated on arrival were held by sections of later slots,
       so ``cp_tready`` stayed low for up to a slot.
     - minor
     - Allocation only when the start symbol is current or next; ``cp_tready``
       depends on the queue alone.
     - ``workload`` with the C-plane one slot ahead; cycles with
       ``cp_tready`` low
   * - DR-10
     - The size rule compared the first synthesis with the placed count.
     - minor
     - Synthesis compared with the plan less 5,000 cells; placed count
       confirms.
     - per-unit cell report at synthesis; placed cells at the trial placement
   * - DR-11
     - Only a 904 ps bound held the Gray buses, so a 440 ps spread passed the
       flow.
     - minor
     - Each Gray bus bounded by a 220 ps maximum delay that ignores clock
       latency, synchronizers placed together.
     - the project's Gray-bus spread report at SS and FF
   * - R-01
     - A section for symbol 7 at the head of a single allocate pointer held
       back a section for symbol 0 of another carrier until it was late.
     - serious
     - The scanner reads every waiting slot and skips future sections; an
       arrival number keeps release in C-plane order.
     - ``cplane_errors``: a later section ahead of a current one is sent in
       time
   * - R-02
     - An entry whose last PRB never arrives (a lost lane) was never freed,
       so all entries filled and allocation stopped; a 6-bit tag also
       repeated within four slots.
     - serious
     - Entries expire at the end of their target symbol, are counted, and
       step or free; entries only ever target the current or next symbol.
     - ``relock``: TRK_MISS counts, healthy carriers keep flowing
   * - R-03
     - The Gray read pointer jumped by 17 entries at a skip and changed
       several bits at once, so the write side could see a false fill of 61.
     - serious
     - A separate Gray pointer steps by one entry per core cycle towards the
       read pointer and is the only one that crosses.
     - ``workload`` with phase wander, overflow stays 0; Gray-bus spread
       report
   * - R-04
     - One numSymbol 14 section held the reclaim pointer, so finished slots
       behind it could not be reused and later sections were lost.
     - serious
     - A state per queue slot, freed when its section finishes; the lowest
       free slot is reused.
     - ``workload``: numSymbol 14 sections among single-symbol ones, CP_LATE
       stays 0
   * - R-05
     - The asynchronous assertion of a reset synchronizer reached
       synchronous logic that feeds a running domain in an untimed cycle.
     - serious
     - Two plain registers after each synchronizer; only the last resets
       the logic. Minimum reset lengths include them.
     - ``cfg_reset`` and ``core_reset`` in mid-traffic
   * - R-06
     - A falling-edge register at the end of a chain behind a rising-edge one
       lost its captured bit on the first shift pulse.
     - serious
     - Falling-edge registers start their chains, ahead of every
       rising-edge register.
     - floorplan and scan check; scan shift simulation with independent
       values across the edge change
   * - R-07
     - The plan counted about 650 ``fwd_clk`` registers a lane, but the
       32 x 35 storage alone is 1,120; the lanes hold 5,054 ``fwd_clk``
       registers, and with the plan's chains of at most 800 registers the
       first synthesis at 32 entries put 826 registers in a ``core_clk``
       chain.
     - serious
     - The plan now allows 1,000 registers a chain, and the chain bound no
       longer limits the size: ``PENDING_ENTRIES`` follows the size rule
       (RZ-01). The ``fwd_clk`` chains mix lanes.
     - floorplan and scan check in CI (registers per chain and domain);
       scan shift simulation
   * - R-08
     - The plan's M8 and M9 mesh at 21.6 um and the M5 straps alone over
       the register files let the static drop reach 4.38% on VDD and 4.76%
       on VSS at the register files (run signoff-1), which draw 7.3 mW each
       in the analysis on 8.4 by 33.6 um.
     - serious
     - The mesh stands at 5.4 um, and the register files get M7 straps at
       2.16 um of their own; the egress macros keep M7 free for the
       U-plane wires.
     - sign-off ir item (0.94%); run record ir-1
   * - R-09
     - With ``cfg_phase`` below the lane band, its path to the ``cfg_clk``
       divider was 337 um long and missed the ``core_clk`` budget by 11 ps
       at SS (run signoff-3).
     - serious
     - ``cfg_phase`` leads the AXI4-Lite group in the south-east corner,
       about 95 um nearer the divider.
     - sign-off slack item; floorplan and scan check (pin sides)
   * - R-10
     - ``cfg_phase`` went straight from its pin to the ``cfg_clk`` divider,
       which is clocked on an early branch about 265 ps before the
       ``core_clk`` port registers' mean arrival that the port budget counts
       from; the 264 um path missed setup by 5.1 ps at SS (run signoff-9).
     - serious
     - ``cfg_phase`` is registered at its pin, and the divider loads the
       inverse of that register, which gives the same ``cfg_clk`` while
       ``cfg_phase`` toggles as the specification requires.
     - sign-off slack item; ``reset_phase`` and ``registers`` runs on the
       AXI4-Lite side
   * - R-11
     - The divider started a ``core_clk`` scan chain, so its scan input came
       from ``scan_in[7]``, timed from the ``core_clk`` registers' mean
       arrival, and missed setup by 36 ps at SS (run signoff-9).
     - serious
     - The stitcher never lets the divider start a chain.
     - sign-off slack item; scan shift simulation
   * - R-12
     - The allocation scanner of release 1.1 takes waiting queue slots in
       slot order. While every pending entry is in use, a freed entry goes to
       the next waiting section in slot order, which may be younger than
       another waiting section, and the two can then leave against C-plane
       order. The plan allocates in arrival order.
     - minor
     - Fixed in release 1.2 by ECO eco1. Each sweep of the queue lists the
       oldest eligible sections committed before it began and allocates
       them in order, and the tracker's pick takes a snapshot of the
       complete entries at the start of each round (specification, Section
       queue and allocation; Pending entries and release).
     - |order_run|: sections that wait for an entry while every entry is in
       use, with their PRBs already written, sent in C-plane order
   * - R-13
     - Placement spread the ``cfg_clk`` registers over 80 by 120 um of the
       east side, and the tree that reached them clocked the last one 43 ps
       after the first and 105.0 ps after the earliest ``core_clk`` register
       at SS, against the plan's 80 ps (run signoff-12).
     - serious
     - Placement holds the ``cfg_clk`` domain in the south-east corner that
       the plan gives it, so its tree spreads only there.
     - own clock report at SS and FF (49.8 and 38.3 ps, run record cts-2);
       floorplan and scan check in CI, seen to fail on a register moved out
       of the corner
   * - R-14
     - The specification said that after a configuration reset every pending
       entry that no longer targets the current or next symbol expires at
       the next strobe. The tracker counts strobes relative to each entry,
       so an entry for the next symbol expires at the second strobe, and
       after an odd number of strobes the reset itself clears the strobe
       toggle and counts as a symbol start.
     - minor
     - Fixed in release 1.2 by ECO eco1. The tracker ignores the strobe
       toggle while the ``cfg_clk`` domain is in reset and takes its value
       as the new reference when the domain leaves reset, so the reset is
       never a symbol start (specification, Symbol timing).
     - |reset_run|: configuration resets after an even and after an odd
       number of strobes, each with entries held for the current and the
       next symbol and a ten-symbol section, give the same expiries and
       counts
   * - RZ-01
     - The size rule had two yardsticks: synthesis at 24 entries against
       45,000 cells asked for more than 48 entries, the routed layout for
       about 37; single runs also moved by thousands of cells.
     - serious
     - One measure, the routed layout's cell count. The cells per entry come
       from two syntheses that differ only in ``PENDING_ENTRIES`` (24 and 48),
       scaled by the routed-to-synthesized ratio of run signoff-8; the value,
       29, was chosen once and confirmed by one layout (49,242 cells).
     - run record size-1; the placed-cells row of release 1.1 in the
       release notes
   * - RZ-02
     - The bench kept its own ``PENDING_ENTRIES = 24``, so the queue-full
       part of the C-plane error run expected 24 expiries at any other size.
     - serious
     - The bench reads the entry count from the design.
     - ``cplane_errors`` at 29 entries, with the entry count measured at the
       ports
   * - RZ-03
     - Arrival numbers of 8 bits were compared modulo 256, but slots are
       freed out of order: a section of 14 symbols could stay pending while
       more than 128 later sections passed, and a section 131 arrivals later
       was then released first, against C-plane order.
     - serious
     - 12-bit arrival numbers, and the queue opens the next block of 1,024
       numbers only when no live section is left in the block before the
       current one, so live numbers are always within 2,048 of each other;
       the specification and the reference model state the bound.
     - ``queue_reuse``: a section of 14 symbols completes with sections
       about 150 arrivals younger and leaves first; arrival numbers used
       up to 2,047 hold ``cp_tready`` low until it leaves; the case fails on
       the 8-bit RTL
   * - RZ-04
     - The functional constraints had the scan chain-to-clock split typed in
       apart from the stitcher's settings, so a changed split left a scan
       port timed on the wrong clock.
     - minor
     - One file holds the split; the stitcher, both modes' constraints, the
       shift simulation and the floorplan check read it.
     - floorplan and scan check in CI, seen to fail on a bad split
       (``check_floorplan_catches``)
   * - RZ-05
     - ``core_clk`` insertion had 9.7 ps left at 24 entries, and more entries
       add tracker sinks.
     - minor
     - The tree is built again for the resized design and measured at SS.
     - own clock report at SS on the final layout (README targets table)

ECO review
----------

The plan of the functional ECO eco1 (arrival-order allocation, and a
configuration reset that is never a symbol start) was reviewed in the same
way against the requirements and the frozen design of release 1.1. Each
finding was checked against the frozen RTL, and the plan was fixed.

.. |order_run| replace:: ``registers,arrival_order``
.. |rate_run| replace:: ``registers,arrival_order``
.. |reset_run| replace:: ``cfg_reset``

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-01
     - A section committed during a sweep can be listed ahead of an older
       one. Slots 5 and 100 are the lowest free, a message puts X (arrival
       700) in slot 5 and Y (701) in slot 100, and it commits while the
       sweep is at slot 50. The sweep lists Y and allocates it, and X is
       found one sweep later, so Y can take the last entry or leave first.
     - serious
     - Each sweep takes the committed arrival count as its limit and lists
       only sections older than it.
     - |order_run|: a message whose older section lands behind the sweep
       and the younger ahead of it, at several sweep positions, with
       allocation and release order checked against the model
   * - E-02
     - The pick visits four entries a cycle. S1 is allocated to entry 5 in
       cycle t and the younger S2 to entry 21 in cycle t + 1, both complete
       at once. A round that began at t - 2 passed entry 5 before S1 was
       active and reaches entry 21 after S2 is complete, so S2 leaves first.
       This happens in 3 of the 8 phases of the round, and in 4 of 8 when
       one PRB event completes both.
     - serious
     - Each round takes a snapshot of the complete entries at its start and
       considers only those, which adds at most one round to the release
       latency.
     - |order_run|: two sections completed by one PRB event, and two
       allocated in consecutive cycles and complete at once, in every phase
       of the round, with release order checked
   * - E-03
     - A list of 8 allocates about 2,132 sections a symbol, fewer than the
       stated rate, so with the queue full sections go late in every
       symbol.
     - serious
     - K = 10, derived in the specification (Section queue and allocation,
       Allocation rate).
     - |rate_run|: one-PRB sections on all eight carriers at the stated rate
       with the queue full, sections a symbol measured, no section late or
       missed for want of allocation
   * - E-04
     - A configuration reset leaves a stale list. At symbol index 40,000
       (low six bits 0) the list holds section A for that symbol and every
       entry is in use. ``cfg_rst_n`` restarts the counter at 0, which in release
       1.2 is never a symbol start. An entry frees and A is offered, and the
       tracker's 6-bit distance accepts it as current although the
       specification judges it past, so A expires as a miss or fails the
       tag check.
     - minor
     - The list, a waiting offer and the sweep in progress are discarded
       when the ``cfg_clk`` domain leaves reset, read from the same timed
       reset as the tracker's mask, and whenever the symbol index changes.
     - |reset_run|: a configuration reset with every entry in use and a
       listed section, which is freed as late after the reset
   * - E-05
     - The list keeps the tracker's fields of each section, 41 bits, which
       makes 410 new registers at K = 10. Stitched into one chain, they take
       a ``core_clk`` chain of 766 registers to 1,176, over the limit of
       1,000 and far from the other eight.
     - minor
     - The new registers are stitched into the nine ``core_clk`` chains by
       location, so each stays within 1,000 and the chains differ by a few.
     - scan shift simulation of every chain on the ECO layout (the nine
       ``core_clk`` chains hold 822 to 825 registers); the floorplan and scan
       check

Power recovery review
---------------------

The plan of the power recovery ECO eco2 (a clock gate on every macro clock
pin) was reviewed in the same way against the requirements, release 1.2's
RTL and the macro and cell Liberty views. Each finding was checked against
the views, and the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-01
     - The wrapper's gate cell cannot drive a macro clock pin. The pin is
       25 fF, and ``ICGx1_ASAP7_75t_R`` at SS with 20 ps at its clock input
       drives it with 179 ps of delay and a 357 ps transition, over the
       library's limit of 320 ps, at all 15 gates. Its clock pin then leads
       the macro's by 179 ps, which takes about 190 ps from every enable
       path. Timing repair does not resize cells on clock nets, and the
       sign-off's clock-pin slew item counts register pins only.
     - serious
     - Each macro pin's leaf buffer is replaced by a sized LVT gate on the
       leaf's input net, ``ICGx8DC_ASAP7_75t_L``. On a trunk net the leaf
       stays and drives the gate alone, which keeps the registers below
       within the insertion limit (specification, Macro clocks). The
       project's clock-pin slew check holds the macro clock pins to 60 ps at
       TT, and a macro clock arrival check holds each pin within 10 ps of
       release 1.2 at SS and FF. The clock report is read again for every
       register under each changed net. Grid bank 5's pin missed the 10 ps
       bound in release 1.3 (+28.0 ps at SS); release 1.3.1 moves it by
       design (P-03).
     - run eco2-1, macro pin arrivals with trial gates and enable slacks with
       the gate's lead; runs eco2-3 to eco2-5, gate sizes on the routed
       ECO layout; the clock report, clock-pin slew and macro clock arrival
       checks of the ECO layout and the sign-off's slew and capacitance
       items in signoff-15
   * - P-02
     - The fallback for a late enable, decoding the access from a register
       one cycle earlier, adds ``core_clk`` registers, for example one for
       the register files' read enable (``scan_waiting`` through a 128-way
       mux of slot states, ORed with the packetizer's read). The plan gave
       eco2 no stitching step, so the register would stay outside every
       chain, and a fallback chosen after the first ECO run would escape the
       cell and net bounds set before it.
     - minor
     - The fallback is decided before the first ECO run from the enable
       slack on release 1.2's layout less the gate's lead, and its
       registers would be scan flops stitched by location. Every enable
       meets its gate's setup at SS with OCV, the tightest being the
       register files' read enable (+31.1 ps with the trial ICGx5, a few
       picoseconds with ICGx8DC on the routed layout), so eco2 adds no
       register and changes no chain (specification, Macro clocks, Enable
       timing).
     - run eco2-1, enable slack at every gate; the floorplan and scan check
       and the shift simulation of all 16 chains on the ECO netlist, and
       the ECO's own bounds set before its first run, in signoff-15

The same review found sound the clock power of 2.975 mW a pin and 44.6 mW
for the 15 pins, and release 1.2's 83.5 mW of macro power as 36.9 mW of the
specification's per-macro figures, 44.6 mW of clock pins and about 1.7 mW of
leakage and data pins. It estimated a grid saving of 25.8 mW at the full
rate and 37 to 39 mW in all for the workload run. It also found sound the
behaviour at every port, same-bank write priority, back-to-back reads, a
register file read and write in one cycle, enables at 0 after every reset,
``test_en`` in shift, the gates' enable hold at FF and hold out of the
macros at FF.

Closing review
--------------

Release 1.3 landed with two items open: grid bank 5's clock arrival against
the 10 ps bound and 433 rerouted nets against the ECO's bound of 400. Its run
records gave P-03 and P-04. The plan for closing release 1.3 was then
reviewed in the same way against the requirements, the whole plan and the
landed design, each finding was checked against the landed files, and the
plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-03
     - The clock report leaves the macro clock pins out of the ``core_clk``
       skew. Bank 5's leaf hangs on a trunk net, so its pin arrives at
       183.6 ps at SS in release 1.2 and 211.6 ps in release 1.3, against
       307.7 to 325.9 ps at the other macros and 282.8 to 346.8 ps at the
       registers. Over every sink the skew is 134.6, 163.2 and 135.2 ps in
       releases 1.1, 1.2 and 1.3, against 80 ps. Staying within the 10 ps
       bound of 183.6 ps leaves at least 153 ps.
     - serious
     - Macro clock pins count in insertion and skew on the release layout
       (specification, Insertion and skew). Bank 5's branch from its leaf to
       its gate gets two buffers; the 10 ps bound holds for the other 14
       pins, and bank 5 is judged by the skew and its path slacks. The
       clock report lists the skew over every sink as a miss on the frozen
       layouts of releases 1.1 and 1.2.
     - clock report of the revised eco2 layout (69.2 ps at SS), seen
       failing on release 1.3's layout (135.2 ps), and on the layouts of
       releases 1.1 and 1.2, in runs eco2-7 and signoff-16; the macro clock
       arrival check for the other 14 pins
   * - P-04
     - The ECO session and the sign-off disagree on the register files'
       read enables by about 30 ps (+0.9 and +6.7 ps against +30.8 and
       +35.1 ps at SS). Repair followed the lower figure with 31 setup
       buffers, and 180 of the 433 rerouted nets lie on those paths.
     - serious
     - The ECO routes without repair, extracts the routed layout with the
       sign-off's extractor and repairs on those parasitics in sessions of
       one corner each, timing the inputs of a gate one by one as the
       sign-off does. It then reads within 1 ps of the sign-off on every
       class at SS and FF, and 10 buffers meet the read enables.
     - correlation table by path class and corner in run eco2-7; the ECO's
       goals item in signoff-16
   * - P-05
     - A first draft derived the ECO's bounds again after release 1.3 had
       missed one of them. Release 1.3 used 58 of 60 added cells, and the
       delay at bank 5 takes about three more small buffers, so the fix
       alone would pass the bound on added cells.
     - serious
     - The bounds stay as set before release 1.3's first run (cells added
       60, removed 15, moved 0, nets rerouted 400, power 58 mW). The room
       comes from the repair that the correlated timing no longer calls
       for.
     - the eco2 sign-off's goals item in signoff-16; the README's ECO
       bounds row
   * - P-06
     - A first draft put bank 5 inside the register span (282.8 ps at SS).
       With the branch's ratio of 0.58 from SS to FF, hold into bank 5 at
       FF would fall from +45.4 to about +4 to +10 ps, below the design's
       least hold of +9.0 ps, and bank 5's inputs have never had hold
       repair. The skew limit needs only 266.8 ps.
     - serious
     - The pin is placed from a reading of every bank 5 input pin's hold at
       FF in both modes on release 1.2's layout (least +61.6 ps) and from
       the measured ratio of the chosen buffers (0.48), where skew and hold
       keep about equal room. It lands at 277.6 ps at SS, with +13.2 ps of
       hold into bank 5 at FF and no hold repair.
     - the hold reading before the build and hold into bank 5 at FF in both
       modes after it, run eco2-7; the sign-off's hold items in signoff-16
   * - P-07
     - The rule of every sink would count the ``cfg_clk`` divider, a
       ``core_clk`` register early on its own branch, and give about 280 ps
       of skew. The clock report's figure holds only because it drops the
       divider.
     - minor
     - Every register and macro clock pin counts except the divider, with
       the reason of the sign-off configuration's offset entry, and the
       report prints the divider as excluded with its arrival (69.0 ps at
       SS).
     - the clock report's header lines on every layout, signoff-16
   * - P-08
     - Common path pessimism removal cannot give the 30 ps, since 10% of a
       shared clock path of about 270 ps is at most 27 ps and only for a
       launching register under the gate's own parent net. The sessions
       also differ in sequential Liberty (the sign-off's copy drops the
       gates' CLK to GCLK condition), in gated clock checks and in
       extraction.
     - minor
     - The ECO reading was repeated on the sign-off's libraries and
       parasitics first. The libraries move nothing, both timers give the
       same pessimism removal, and the gap is the router's extraction
       (19 ps) and its timing of gate inputs that carry one signal as
       switching together (11 ps).
     - the same correlation table, with the cause, in run eco2-7
   * - P-09
     - Feeding bank 5's gate from a leaf-level net leaves the trunk's
       BUFx12f driving nothing, or removes it and changes the trunk's pins,
       which in run eco2-5 lengthened the trunk from 90.9 to 101.8 um and
       took insertion to 349.7 ps. The gate's 5.7 fF pin also delays every
       register on the net it joins.
     - minor
     - That option is dropped. Delay goes only into the branch from the
       leaf to the gate.
     - clock report of the revised layout, insertion 346.8 ps, and the
       trunk net's wire (90.9 um, the same four pins), run eco2-7

The same review found sound the skew figures over every sink, the FF skew
after the move (bank 5 at about 160 ps and the registers within about 40 ps
of each other), insertion unchanged while the leaf stays, the read paths out
of bank 5, setup into bank 5 and the enable's setup and hold at its gate,
that nothing else depends on bank 5's early clock, bank 5's clock-pin slew,
the IR drop, and a macro clock activity check that counts the two clocks of
each register file apart, leaves scan shift out, and counts only from the
release of reset.

Re-spin review
--------------

The plan of the re-spin (release 2.0: both ECOs folded into the RTL, a new
outline at 56%, the macro gates in the base clock tree) was reviewed in the
same way against the requirements, the whole plan and the landed design, its
flow and run records included. Each finding was checked against the landed
files, and the plan was fixed. The re-spin must cover each one with the named
test or run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-01
     - The ECO builds ran the bench with ``registers,arrival_order``, while
       the root bench runs listed ``registers`` alone. Folding only the RTL
       and the bench and removing the ECO configurations would drop the
       arrival-order run, which holds the cases of R-12 and E-01 to E-03,
       from every bench, gate-level, coverage and mutant check. A tracker
       back at release 1.1's pick order would then reach SIGNOFF PASS, and
       nothing would measure the 2,184 sections a symbol.
     - serious
     - The fold's first commit sets the bench runs to those of release
       1.3.1's build, with the arrival-order run, and shows the RTL and the
       bench equal file for file to that build's copies. The sign-off
       configuration holds a fault that restores release 1.1's pick order,
       and the bench must fail on it.
     - CI's function checks on the folded design (bench, coverage,
       mutants); the sign-off fault with release 1.1's pick order, seen
       failing the arrival-order run in the four-state simulator
   * - R2-02
     - The tree builder gives a gate that drives one macro pin a branch of
       its own, which runs well ahead of the registers (run cts-1: a gate's
       clock at 135 ps, its registers 118 ps later). With ICGx8DC's 36 ps at
       SS and the wire, such a macro pin lands near 175 ps against registers
       at 283 to 347 ps, about 170 ps of skew against 80 ps, which is grid
       bank 5's case (P-03) again at all 15 pins.
     - serious
     - The register tree is built with the macro gates' clock pins off it,
       and each gate then joins the parent net of the register leaf nearest
       its macro, with delay in its own branch where needed, never a trunk
       net. The clock tree stage runs the clock report over every sink and
       stops over the limits.
     - the clock tree stage's clock report over every ``core_clk`` sink at
       SS and FF, with its catch case of one gate left on the tree builder's
       own branch, which must fail; the same report on the final layout
   * - R2-03
     - The floorplan derives the outline from every synthesis, while the
       floorplan check held release 1.1's frozen core (271.944 x 217.62 um)
       and die. With about 6,380 um2 of cells the core becomes about
       273.402 x 218.97 um and the die about 62,012 um2, so CI's floorplan
       check would fail at the fold's landing and again at each RTL change
       before the freeze. The locked ``die_area_um2`` goal fails every whole
       run until the new outline is locked.
     - minor
     - Until the freeze the check holds the outline to the specification's
       rule computed from the synthesized netlist. At the freeze its frozen
       figures are set in the same landing, and ``die_area_um2`` is listed
       pending with its figure until the lock takes it.
     - CI's floorplan check and its catch cases at the fold's landing and
       at the freeze; ``die_area_um2`` on the pending list until the lock
       took the new outline, now the locked goal
   * - R2-04
     - The Size section sets ``PENDING_ENTRIES`` to bring the layout nearest
       to 50,000 placed cells and lets no other bound override it. At about
       206 placed cells an entry, 51,400 cells put the nearest value near
       22, seven entries below the 29 that release 2.0 keeps for its port
       behaviour. The 51,400 is also release 1.3.1's ECO count, not a fresh
       layout's.
     - minor
     - The specification states that release 2.0 keeps 29 entries, because
       it keeps release 1.3.1's behaviour at the ports, as an exception to
       the size rule, and the README's count comes from the 2.0 layout.
     - the placed-cells row of release 2.0's sign-off run (signoff-20)
   * - R2-05
     - The scan shift hold repair ran in sessions of its own, with no view of
       the functional mode. It started every input 30 ps early and put eight
       buffers on ``up_tready``'s port net, ahead of the long functional
       path to ``up_tlast``, which then missed setup by 0.88 ps at SS while
       the sign-off read its shift hold at +44.9 ps, where 10 was asked for
       (run signoff-17). The session's reference register stood 1.4 ps from
       the sign-off's, so the 30 ps had no cause.
     - serious
     - Every repair session loads both modes, with a scene for each corner,
       so that hold repair refuses a buffer that takes the other mode's
       setup. The 30 ps advance is dropped.
     - runs cts-6 and signoff-18 (the port's paths at +59.2 ps); the slack
       check of run signoff-20
   * - R2-06
     - With both corners loaded, the hold repair counts each buffer at the
       fast corner's delay. The lane inputs and the lane FIFO crossings miss
       hold in scan shift at SS, by the OCV of two ``scan_clk`` branches, so
       they took about twice the delay they lacked (a lane input's
       rising-edge branch eight buffers where four mend), and the stages
       that followed added their own. The capture window kept 40 ps of setup
       at SS against release 1.3.1's 65.2 ps, and the write Gray buses
       +1.2 ps against their bound.
     - serious
     - Hold is repaired at the slow corner alone first, then at both. The
       routed stage takes hold buffers back off the lane inputs'
       rising-edge branches while every mode and corner keeps 15 ps, and
       gives a Gray bus bit's hold buffers their LVT twins while its setup
       is under 10 ps and its hold keeps 8 ps.
     - runs cts-7, trim-1 and signoff-20 (lane table and Gray bus setup)
   * - R2-07
     - Only M6 crosses the grid macros horizontally, and the power grid
       took 12% of it. The read data of five pin edges lies within 43 um of
       the south edge, so the bottom ends of the pin channels facing banks
       2 and 8 asked for 134% of what detailed routing can fill, and the
       router's call ended with 350 violations.
     - serious
     - M6 straps at 10.8 um; the drop stays at 0.60% against 2.5%.
     - runs route-7 and signoff-20 (one routing call, 0 violations; grid and
       drop)
   * - R2-08
     - The equivalence job takes an unknown of the RTL as any value, which
       is sound only if the tracker's sweep index, read at 6 bits into 29
       entries, never passes entry 28 where the pick reads it. Nothing held
       that, and a fault that broke it would pass every check.
     - minor
     - An assertion in the tracker holds the index in range whenever a
       merge ends, in every bench run, and a sign-off fault that breaks it
       must fail the bench. A copy with the read guarded is proved without
       the key, which shows the key hides nothing else.
     - run equiv-1; the sign-off's fault check

Run cts-4 covers R2-02 on the clock tree database: every ``core_clk`` sink
lies between 304.4 and 339.5 ps at SS on a global route, the macro pins at
most 2.2 ps outside the registers' span. Its catch case is not caught,
because the tree builder balances a gate's own branch with the registers
(grid bank 4's pin at 326.6 ps among registers at 304.4 to 337.3 ps), so the
failing case of the finding did not occur on this builder and ``make
cts_catches`` stays as a listed miss. A gate moved to a trunk net fails the
same report with 128.6 ps of skew (``make cts_trunk_catches``). On the final
layout the same report over every sink reads the figures of run signoff-20.
Run freeze-1 covers the freeze's part of R2-03, and the lock now holds the
outline. R2-05 to R2-08 were found while routing and closing release 2.0,
each with its failing case in the run records named.

The same review found sound the figures quoted from run signoff-16 (3.2 ps
of insertion and 10.8 ps of skew left, setup +7.1 ps at SS, hold +6.8 ps at
FF, the read enables at +10.9 and +13.1 ps, 55.0 mW, 51,372 cells), the
outline's growth of about 1.1%, the bump grid over the new outline, the
east-band macro stack and the grid columns, nine ``core_clk`` chains of about
824 registers, the existing fault cases applying to the folded RTL, no
constraint naming an object of the ECOs alone, the equivalence job's Liberty
covering the sized gates, and the timing of the configuration reset into
``core_clk`` logic (about 850 ps of room). It could not show either way
whether the placed reading of the gate enables, with ideal clocks, is close
enough to decide the P-02 fallback. About 38 of grid bank 5's inputs may
need hold repair once its pin moves later, which the base flow's repair
covers.

Test-mode timing review
-----------------------

A change was proposed that would declare the scan registers' D pins false in
the shift constraints and their SI pins false in the functional
constraints, because the timer applies the library's D checks whatever their
scan enable condition. It was reviewed against the requirements, the whole
plan and the landed release 2.0, its constraints, flow and run records
included, and each finding was checked against the landed files. T-01 and
T-03 show that the paths are used in test, so the change is not adopted, and
release 2.0.1 carries what follows for the documents and the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T-01
     - One ``test_mode`` switches all three clock muxes to ``scan_clk``, no
       domain has a clock enable of its own, and the shift simulation's
       capture test pulses all 16 chains at once, so the lane FIFO crossings
       are captured in test. In run cts-2 ``read_gray[3]`` reached
       ``u_read_sync.meta[3]/D`` at 68.0 ps while the read registers were
       clocked 128 ps ahead of the synchronizer at SS, and only 133 ps of
       hold buffers met that hold. With D false in shift and hold false
       between the clocks in the functional mode, no mode would check it.
       The same holds between ``core_clk`` and ``cfg_clk``.
     - serious
     - Not adopted. The shift constraints keep every D path timed, and the
       specification, the integration notes and the constraints state that
       they time the capture cycle as well as the shift cycle, with every
       domain capturing on the same ``scan_clk`` pulse.
     - the sign-off's shift hold items at SS and FF on each layout (runs
       signoff-22 and signoff-23); the shift simulation's capture test
   * - T-02
     - The flow's repair sessions read the kit's own sequential Liberty, in
       which the clock gates' CLK to GCLK arc carries an enable condition,
       so the registers behind the gates would be unclocked in the flow's
       shift timing, while the sign-off and the read-back read copies
       without it. About 4,480 of the ``fwd_clk`` registers sit behind gated
       row clocks. The early start of the ``axil_*`` and ``sym_strobe``
       inputs stood in for a 14 ps gap at the ``cfg_clk`` port registers.
     - serious
     - Every timing session of the flow and of the measurements reads the
       copies, which make writes before the floorplan. The count on release
       2.0 showed that the router's timer timed every shift end with either
       set of files, and that the open timer alone loses 21,336 ends on the
       kit's files. The gap at the ports came from the port reference, which
       the sessions picked before the wires: the constraints are now read
       again on the wires, and a 10 ps early start stays for the measured
       residue of the router's extraction.
     - runs shift-1 and shift-2 (counts by class, before and after; the
       gap at the ports by cause); ``make shift_endpoints`` on each final
       layout, with its catch case; the sign-off's shift hold items of run
       signoff-23
   * - T-03
     - The input ports are captured in test. Before its hold buffers,
       ``lane1_data[8]`` read -69.2 ps at SS and -31.2 ps at FF at its
       rising-edge register in shift (run cts-7), ``up_tready`` needed about
       60 ps (run cts-6) and the ``axil_`` inputs read -3.9 ps at FF. With D
       false in shift nothing would time them, and the 220 ps pin window
       applies only in the functional mode.
     - serious
     - Not adopted. The shift constraints keep the ports' budgets against
       ``scan_clk``, and the integration notes give them to the chip's test
       owner as the budgets at capture.
     - the sign-off's shift hold items; the integration notes' scan section
   * - T-04
     - The sign-off's ``sdc``, ``constrained`` and ``exceptions`` items,
       run before any layout, read the synthesized netlist, which has no
       scan registers until the floorplan stage swaps them in, so every D
       and SI query would match nothing.
     - minor
     - Moot, since the change is not adopted. Any later exception on scan
       pins is tried on the placed and stitched layout (``make early``).
     - none needed
   * - T-05
     - The early start of the ``axil_*`` and ``sym_strobe`` inputs in the
       flow's shift timing was not among the workarounds to test again.
     - minor
     - Tested with T-02's fix: it stays at 10 ps with its measured cause.
     - run shift-2

The same review found sound that the scan registers' next-state functions
ignore D with scan enable at 1 and SI with it at 0, that the timer keeps D's
check at scan enable 1 unless told to evaluate the arc conditions, that the
registers outside the chains are fed only from their own domain, that no
chain crosses a domain, and the figures quoted from runs signoff-22 and
release-6. It left open how late the ``cfg_clk`` registers are clocked
against the ``core_clk`` registers in test, and the timing of the ``scan_en``
transitions into and out of capture, which neither mode times. Release 2.0.1
times the second with a check of its own (``make scan_enable``), and the
integration notes give the window for ``scan_en`` that it assumes.

Release 2.2 review
------------------

Release 2.2 mends three faults of release 2.1's RTL. A section that stayed
live while about 2,048 later sections arrived held ``cp_tready`` low until it
left, because 12-bit arrival numbers needed the window of design review
RZ-03; this is R-04's failing outcome, come back at the stated section rate.
A run whose first pair came one or two ``core_clk`` cycles after the edge
that took ``sym_strobe`` was tagged with the old symbol, because the counter
stepped one ``cfg_clk`` cycle after its pin register. A lock read of an empty
lane FIFO left the read pointer past the writes, and a ``fwd_clk`` that
stopped there and ran again raised a false overflow flag. The mends (30-bit
arrival numbers in the record bits of the start index, the counter stepped on
the strobe's own edge, and a FIFO restart after such a read) were reviewed
against the requirements, the plan, the specification and the changed RTL,
and each finding was checked against the RTL. R22-01 to R22-07 follow, with
the fix that release 2.2 carries.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22-01
     - The bench and its reference model still expected the hold at 2,048
       arrivals, so ``queue_reuse`` failed on the mended RTL. A hold now
       needs 2^28 arrivals with one section live, which no bench run
       reaches, so a fault in the window logic would pass every run.
     - serious
     - The model numbers sections modulo 2^30. ``queue_reuse`` checks that
       thousands of sections pass one or 32 old live sections in each part
       of the queue without a hold and that the old ones leave first, and a
       watch fails a run whose beat waits while a slot is free. The window
       logic stays unreached by simulation and is listed in the
       verification notes.
     - ``queue_reuse``, ``arrival_window``; both fail on release 2.1
   * - R22-02
     - The bound assumed that every section leaves within a ring of
       symbols. A complete entry that the packetizer cannot take, or a
       counter moved back by SYM_LOAD or a configuration reset, keeps a
       section live longer. A message dropped after it opened a block left
       every slot marked, so the next message waited until every section of
       the current block had left.
     - minor
     - The specification states the conditions under which the hold can
       still come. A message dropped after it opened a block clears the
       marks, since no live slot was marked when the block opened.
     - reasoning only: a block boundary needs 2^28 arrivals
   * - R22-03
     - A skip read that finds fewer than 17 entries also leaves the read
       pointer past the writes. A lane that leaves lock at that read (two
       bad markers, or disabled) reads nothing more, so a stopped
       ``fwd_clk`` still left a false overflow flag.
     - minor
     - A lane out of lock whose read pointer is past the write count runs
       the empty handshake at once.
     - ``fwd_stop``
   * - R22-04
     - A SYM_LOAD write whose last handshake came one ``cfg_clk`` cycle
       before the strobe was taken at that strobe, and now waits for the
       next, while the interface said only "at the next strobe".
     - minor
     - The interface names the edge: a write arms on the edge that raises
       ``axil_bvalid``, and only a strobe taken after that edge takes it.
     - ``registers``: the outcome at each offset from -3 to +3 cycles
   * - R22-05
     - Strobes taken by the first two ``cfg_clk`` edges that see
       ``cfg_rst_n`` are symbol starts, one more than before, and the
       TRK_MISS row counted from the strobes after the reset.
     - minor
     - The interface states which strobes are symbol starts and counts
       TRK_MISS from the symbol starts after the assertion.
     - ``strobe_timing``: strobes at the first, second and third edge
   * - R22-06
     - A section's last pair must now come two ``core_clk`` cycles earlier
       before the next strobe, and no document gave that deadline.
     - minor
     - The specification gives it: at least four cycles before the edge
       that takes the next strobe.
     - ``strobe_timing``: the last pair at six to two cycles before
   * - R22-07
     - The mends add 3,568 cells and 507 um2 at synthesis (839 registers),
       so the outline by the rule would grow and move every pin.
     - minor
     - The outline stays the one frozen with release 2.0, so the abstract
       and the pins are unchanged, and the netlist starts at 56.8%.
     - floorplan check; the integration notes

The same review found sound the modulo compare at 30 bits, including a
sweep limit exactly 2^29 ahead of the oldest live number; that the start
index formed at each read equals the parser's, term by term, and that 97
bits of fields and 30 of number fit the 128-bit record; that the tag, the
queue's index and the tracker's symbol start agree in every cycle, strobes in
consecutive ``cfg_clk`` cycles included; that the FIFO restart sets the
underflow flag and counts a relock once and leaves lock times unchanged; and
that the added registers fit nine ``core_clk`` chains of about 918.
