Quandary-FHC slice verification
===============================

The design is verified by a self-checking top-level bench against a
transaction-level reference model, by the sign-off command's function, logic,
timing, layout and deck checks, and by the project's own checks of what the
sign-off command does not measure.

Reference model and bench
-------------------------

The model (``tb/fhc_model.sv``) follows the Quandary-FHC slice specification
without timing: per-carrier sample streams from the lanes, compressed PRBs
from the FFT pairs, C-plane sections from the messages, their allocation,
completion, expiry and release order, packet split and headers, SEQ_ID, the
drops on overwrite, and the registers. The bench (``tb/fhc_slice_tb.sv``)
drives the ports as the quad, the FFT engine, the Ethernet parser and MAC,
the AXI4-Lite master and the symbol timing would. It compares every sample on
``fft_td_*`` with its carrier's stream and its place in the 9-cycle frame,
and every U-plane byte with ``up_tkeep`` and ``up_tlast`` with the model's
packet, reads every counter at the end of each run, and ends with
``BENCH PASS`` or ``BENCH FAIL`` and its reason.

Symbols in the bench are short (1,000 ``core_clk`` cycles with 12 PRBs per
carrier, 10,000 cycles in the back-pressure run), because ``sym_strobe`` sets
the symbol and a full symbol would not fit the runs' time. ``fwd_clk`` is 18/5
``core_clk`` periods with a triangular phase wander of 1.5 ns either way.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - all eight carriers at full rate with the packed mapping and phase
       wander over about 150 basic frames, the FFT at two subcarriers a
       cycle, three sections of numSymbol 14 per eAxC per slot with the
       C-plane one slot ahead, across the symbol counter's wrap; the two
       throughput figures; overflow, underflow and relock stay 0
   * - ``core_reset``, ``cfg_reset``, ``fwd_reset``
     - each reset alone in mid-traffic at its minimum length, the idle
       outputs during it, ``cp_tready`` and the AXI4-Lite ready outputs low
       up to the fourth and high from the fifth edge of their clock after
       the release, and a transfer in the first cycle the port accepts.
       ``cfg_reset`` applies its reset twice, after an even and then after
       an odd number of strobes, each time with the access in the first
       cycle. Three sections hold pending entries through each reset, one
       for the current symbol and two for the next, of which one has ten
       symbols and three of them sent. TRK_MISS and UP_OVERRUN are read
       after the reset and in each of the eight symbols that follow. After
       the even count the first section expires at the first strobe and the
       other two at the second. After the odd count the first expires at the
       reset and the other two at the first strobe. The ten-symbol section
       then overruns once in each of its six remaining symbols and sends no
       packet. After the odd count the indices of those symbols equal the
       restarted counter's in their low 8 bits, so only the whole-symbol tag
       check stops them. Both ten-symbol sections leave their queue slots, which 2,000
       later sections show by passing the arrival-number hold
   * - ``resets_together``
     - all resets at their minimum lengths, twelve times, asserted at every
       ``core_clk`` cycle of a Gray pointer transfer in both directions
   * - ``reset_phase``
     - ``core_rst_n`` asserted and released in each ``core_clk`` phase of
       ``cfg_phase`` with AXI4-Lite traffic
   * - ``cplane_errors``
     - each header fault, unknown eAxC, bad ``cp_tkeep``, early and late
       ``cp_tlast``, invalid sections, late sections, a section for a later
       symbol ahead of a current one, a section arriving after its PRBs, the
       queue filled; the number of pending entries measured at the ports
       (the rise of TRK_MISS and CP_LATE after 58 sections for a symbol that
       the FFT skips), every entry held and the sections queued behind them
       sent only after a release frees one
   * - ``backpressure``
     - ``up_tready`` low for 1.1 symbols during a 273-PRB section: payload
       size against bytes to ``tlast``, SEQ_ID continuity, UP_OVERRUN
   * - ``fwd_stop``
     - ``fwd_clk`` stopped through every reset and in mid-traffic, the
       underflow flags of every lane and their clear
   * - ``relock``
     - lane loss and relock, the lock and loss rules on every lane, an
       overflow on every lane, pending entries of a lost lane's carriers
       expiring while the other carriers flow
   * - ``registers``
     - every register, byte strobes, range checks, SLVERR, the symbol
       counter's carries, a read and a write in one cycle, W1C
   * - ``queue_reuse``
     - a section of 14 symbols followed by 181 later sections, with the
       U-plane stalled so that it completes together with sections about
       150 arrivals younger, released in C-plane order; arrival numbers used
       up to 2,047 while it is live, ``cp_tready`` low until it leaves and high
       again within 150 cycles of its last packet, with the held section in
       queue slot 0, 64 and 127; queue slots freed in a
       scattered order and refilled, with the release order kept; then the
       same hold with the held section in each of the 128 queue slots in
       turn, each time the only live section of the block before the
       current one, and four sections sent after it from the new block;
       CP_LATE saturated at 65,535 by the late sections

In every run the AXI4-Lite outputs must change only at the chip's own
``cfg_clk`` edges, and the first-ready edges are checked at the release of
the resets at the start. The twelve runs take about 14 s of simulation
together, of which the hold in every queue slot takes about 4 s. They also
pass in the four-state simulator, which is run by hand on the bench and not
in CI.

The hold in every queue slot costs about 1,330 cycles a slot. The section
for slot k waits for a far symbol behind k - 1 sections for a near one and
the section of slot k - 1. A load of the symbol counter then turns the near
ones late, so that they leave at once, and late sections run up to the next
block of arrival numbers.

Not covered by the bench: saturation of the counters other than CP_LATE,
which does not fit the runs' time; and the exact cycle of a count that meets a
clear, which is not visible at the ports. Release 1.1's bench does not cover
the order of sections that wait for a pending entry while every entry is in
use (design review R-12).

Release 1.2's bench is the patch in ``eco/eco1``, run by the ECO's sign-off
configuration. The run ``registers,arrival_order`` adds the arrival-order
cases: R-12 (64 sections in slots whose order differs from their arrival
order, completed by one PRB event), E-01 (a message committed at 17 points of
a sweep), E-02 (two sections completed by one event over 10 offsets, and two
allocations in consecutive cycles over 10 offsets) and E-03 (2,184 one-PRB
sections on all eight carriers in one symbol with the queue full, printed as
the figure sections_per_symbol). ``cfg_reset`` expects release 1.2's expiry
after an odd strobe count and adds a reset while sections are listed for an
entry (E-04). The model checks that no section is released while an older
one was complete and eligible no later. Known weaknesses: the pick round's
phase is not visible at the ports, so the consecutive-allocation case rests
on the specification's sweep timing to step its phase; the E-04 case bounds
the number of sections sent loosely (16 to 48); the stated-rate case is
capped at the 2,184 sections offered, so its headroom shows only in when the
symbol's last section left; and the whole bench took 32 to 45 s on this
machine, around the sign-off's 40 s aim. All 12 runs pass on the patched RTL,
and the mutant check caught every mutant there.

Release 1.3 adds no bench change: the bench of release 1.2 is run unchanged
on the RTL with both patches (``make eco2_function``), where all 12 runs pass,
coverage is 99.7% of lines and 98.9% of branches, and the mutant check caught
30 of 30 and 20 of 20. The draw put one mutant into the new gating (egress
macro 1's gated clock held at 1), which fails. The bench cannot see a gate
whose enable is held at 1: such a macro is clocked in every cycle as in
release 1.2, and its unknown output in idle cycles is never captured. With
every gate's enable held at 1, all twelve runs passed in the four-state
simulator (a probe by hand, not one of the checks), so such a mutant survives
the bench, which is held for this release. Release 1.3.1 adds the macro
clock activity check, outside the bench, which counts every macro clock pin's
rising edges in the functional mode from the release of ``core_rst_n`` against
the cycles in which the macro samples its access enable, the read and write
clocks of each register file apart. The two counts must be equal for every
pin. It runs the bench's workload and backpressure runs with the monitor as a
second top module (``tests/activity/``), on the twice-patched RTL and on the
eco2 layout netlist (``make eco2_macro_activity``), and it rejects bank 5's
gate held open in the RTL and the high register file's write gate tied open
in the netlist (``eco2_macro_activity_catches``,
``eco2_macro_activity_netlist_catches``). The workload leaves grid bank 8
idle (0 edges, 0 accesses), so only the backpressure run shows that bank's
gate opening (272 edges in 272 access cycles). The netlist runs are zero
delay, so they prove the gates' logic and connection, not glitches or enable
timing, which the timing checks cover. The monitor's list of the 15 pins is
kept by hand in two include files, one for the RTL's names and one for the
netlist's; a renamed pin fails at elaboration, but a macro added later would
be left out until the lists name it. It counts from the release of the
``core_rst_n`` pin, not of the synchronized reset, and the workload has a
single release. A gate
whose enable is held at 0 stops its macro and fails every run. The twelve
runs also pass in the four-state simulator on the twice-patched RTL
(``make eco2_bench_four_state``), which ``make signoff`` and CI run, and
which fails on an unreset control register (``bench_four_state_catches``).

Mutants: the sign-off draws 30 mutants over all modules and 20 in control
logic, and the mutant check catches 30 of 30 and 20 of 20. The mutant that
stops the slot mark of queue slot 88 from being set when a new block of
arrival numbers opens fails ``queue_reuse`` only in the hold in every queue
slot, because the cases with the held section in slots 0, 64 and 127 do not
reach it.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - limit
   * - four-state simulation, RTL and placed netlist, ``fwd_clk`` stopped
       through and after reset
     - ``xcheck``, ``xcheck_netlist``
     - no unknown control output after reset
   * - scan shift simulation through the 16 chains, with a load, a capture
       and an unload of independent values across every edge change
     - ``scan_sim``
     - every bit in its place
   * - clock insertion and skew of each clock over every register and macro
       clock pin (the ``cfg_clk`` divider excluded and named), the registers
       alone beside, capture skew of each lane, ``cfg_clk`` against
       ``core_clk``, utilization, SLVT share, at SS and FF; on the frozen
       layouts of releases 1.1 and 1.2 the figure over every sink is printed
       as a miss
     - ``clock_report``
     - 350/80 ps, 420 ps, 350/80 ps, 80 ps, 32%
   * - arrival spread of each lane FIFO's Gray buses at SS and FF
     - ``gray_spread``
     - 300 ps
   * - per-lane setup and hold margin of the capture registers against the
       220 ps window at SS and FF
     - ``lane_margin``
     - 0 ps or more
   * - slew at every pin of the clock trees in both modes at SS, TT and FF,
       with the worst register and macro clock pins reported apart
     - ``clock_slew``
     - 60 ps at register and macro clock pins at TT, the library's
       max_transition at every pin (clock gate pins included), the
       constraints' clock path limit where they set one
   * - floorplan and scan targets of the placed design
     - ``check_floorplan``
     - the floorplan of the specification
   * - arrival of every macro clock pin of the eco2 layout against release
       1.2's at SS and FF, grid bank 5's moved by design and printed only
     - ``eco2_macro_arrival``
     - 10 ps
   * - rising edges at every macro clock pin against its access cycles, in
       the workload and backpressure runs, RTL and eco2 netlist
     - ``eco2_macro_activity``
     - equal counts at every pin
   * - the bench's twelve runs in the four-state simulator
     - ``bench_four_state``, ``eco2_bench_four_state``
     - BENCH PASS in every run

Each check fails when its input or a section of its report is missing, and
each has a bad input under ``tests/`` that it was seen to reject (targets
ending in ``_catches``).

The timing checks of the project read the router's own extraction of the
final layout. On release 1.3.1's layout the clock report's skew over every
sink is 69.2 ps at SS, and the sign-off's parasitics give 66.4 ps for the
same sinks (run signoff-16), so the figure errs on the side of more skew. The
comparison of ``cfg_clk`` against ``core_clk`` counts register clock pins
only. The open timer finds no path between ``cfg_clk`` and a macro pin on
release 1.3.1's layout, but the report itself does not check that.
