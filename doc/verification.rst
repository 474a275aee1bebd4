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
the AXI4-Lite master and the symbol timing would. It compares every sample
on ``fft_td_*`` with its carrier's stream and its place in the 9-cycle
frame, and every U-plane byte with ``up_tkeep`` and ``up_tlast`` with the
model's packet, reads every counter at the end of each run, and ends with
``BENCH PASS`` or ``BENCH FAIL`` and its reason. The model numbers the
sections with 30-bit arrival numbers, as the queue does, and compares them
modulo 2^30. It lets a section's symbol expire when the last pair of its
last PRB is taken fewer than four ``core_clk`` cycles before the ``cfg_clk``
edge that takes the next strobe. The runs of ``design.json`` below are the
ones that every bench, gate-level, coverage and mutant check takes. The
sign-off allows at most 12 runs, so ``strobe_timing`` runs after
``cfg_reset`` and ``arrival_window`` after ``queue_reuse`` in one run each,
with every domain reset between. Together they take 29 to 32 s of
simulation in the sign-off's bench check, against its aim of 40 s.

Symbols in the bench are short (1,000 ``core_clk`` cycles with 12 PRBs per
carrier, 10,000 cycles in the back-pressure run and 1,800 in the
``strobe_timing`` and ``arrival_window`` runs), because ``sym_strobe`` sets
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
       either count the first section expires at the first strobe and the
       other two at the second, since the reset is never a symbol start
       (design review R-14). The ten-symbol section then overruns once in
       each of its six remaining symbols and sends no packet. Once both
       ten-symbol sections have ended, four messages of 32 sections for a
       far symbol must be committed without ``cp_tready`` falling, and a
       fifth of one section must be held with ``cp_tready`` low, so every
       queue slot was free. A third reset comes while every pending entry is
       in use and 64 sections wait for one, with the restarted counter equal
       to their symbol in its low six bits. The waiting sections are freed
       as late, and those that held entries leave oldest first (design
       review E-04)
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
       underflow flags of every lane and their clear; seven stops of 300
       cycles just after lane 0 has read sample 21 to 27 of a basic frame,
       and one after unit 76, each leaving LANE_STATUS at 0xF0FF (underflow
       on every lane, no overflow) once the lanes relock, with one relock
       each; fourteen stops just after unit 68 to 81 of a basic frame has
       been written, so that the skip of units 69 to 4 leaves the read
       pointer past the writes, each with three lanes that have lost the
       markers of that frame and the one before and leave lock at the skip,
       and once more after unit 75 with one lane disabled in CONTROL in the
       cycle after its skip read; no lane may show an overflow, and only the
       lanes that stayed in lock an underflow
   * - ``relock``
     - lane loss and relock, the lock and loss rules on every lane, an
       overflow on every lane, pending entries of a lost lane's carriers
       expiring while the other carriers flow
   * - ``registers,arrival_order``
     - every register, byte strobes, range checks, SYM_LOAD writes with
       ``sym_strobe`` taken from three ``cfg_clk`` edges before to three
       after the edge that raises the write response, of which a strobe on
       that edge or earlier must step the old value and leave the load armed
       for the next strobe, SLVERR, the symbol counter's carries, a read and
       a write in one cycle, W1C, followed by
       the arrival-order cases of design review R-12 and E-01 to E-03: 64
       sections in slots whose order differs from their arrival order,
       completed by one PRB event and outnumbering the entries (R-12), a
       message committed at 17 points of a sweep (E-01), two sections
       completed by one event over 10 offsets and two allocations in
       consecutive cycles over 10 offsets (E-02), and 2,184 one-PRB sections
       on all eight carriers in one symbol with the queue full, printed as
       the figure ``sections_per_symbol`` (E-03)
   * - ``queue_reuse``
     - a section of 14 symbols followed by 181 later sections, with the
       U-plane stalled so that it completes together with sections about
       150 arrivals younger, released in C-plane order; then 2,000 more
       sections taken while it is live, one of which, 2,176 arrivals
       younger, completes with its last symbol and leaves after it; queue
       slots freed in a scattered order and refilled, with the release
       order kept; 32 sections for a far symbol in each quarter of the
       queue slots in turn, live while 3,040 late sections pass, then sent
       ahead of 32 sections 3,072 arrivals younger that complete with the
       same PRB event; one section in queue slot 127 live while 52,223 late
       sections pass, sent ahead of four younger ones; CP_LATE saturated at
       65,535 by the late sections
   * - ``strobe_timing``
     - a section whose last PRB has its last pair taken 6, 5, 4, 3 and 2
       ``core_clk`` cycles before the ``cfg_clk`` edge that takes the next
       strobe, sent at 6, 5 and 4 and expired at 3 and 2 with TRK_MISS
       counting each; an FFT run of carrier 2 over all 1,638 pairs with
       its first pair taken one ``core_clk`` cycle before, at, and one, two
       and three cycles after the ``cfg_clk`` edge that takes
       ``sym_strobe``; the
       section for the new symbol is sent only when the first pair comes
       after that edge, and expires otherwise; strobes taken by the first,
       second and third ``cfg_clk`` edge after ``cfg_rst_n`` asserts, with
       pending entries for the current and the next symbol, of which the
       first two strobes are symbol starts, read through TRK_MISS after the
       reset and after each of the next two strobes
   * - ``arrival_window``
     - a section of 14 symbols and a section that waits 15 symbols, with
       arrival numbers 1,022 and 1,023, live while 80 one-PRB sections a
       symbol for 15 symbols, 1,200 in all, arrive a symbol ahead; every
       section sent in its own symbol, each live section ahead of the
       younger one completed by the same PRB event, no TRK_MISS, and
       CP_LATE only for the late sections sent first

In every run the AXI4-Lite outputs must change only at the chip's own
``cfg_clk`` edges, and the first-ready edges are checked at the release of
the resets at the start. The model checks that no section is released while
an older one was complete and eligible no later. The fourteen runs must also
end with ``BENCH PASS`` in the four-state simulator (``make
bench_four_state``).

In the ``queue_reuse`` and ``arrival_window`` runs a watch on ``cp_tready``
fails the run when a beat has waited for more than 8 cycles while fewer than
128 queue slots can be in use. It counts the live sections of the model,
less those whose last symbol has been sent, the sections of the message in
progress, and every late section committed in the last 1,000 cycles, since a
sweep frees a late section only when it next visits its slot. The count is
therefore an upper bound, and after late sections the watch sees a hold only
once 1,000 cycles have passed since the last of them was taken.

The bench does not cover the following:

* saturation of the counters other than CP_LATE, which does not fit the
  runs' time
* the arrival hold and the slot marks behind it, which need 2^28 arrivals
  with one section live, so a fault in them survives every run
* the exact cycle of a count that meets a clear, which is not visible at the
  ports
* a macro clock gate whose enable is held at 1, because such a macro is
  clocked in every cycle and its unknown output in idle cycles is never
  captured (the macro clock activity check below covers it)

The stops at the skip rest on two figures that the documents do not give.
A stop of ``fwd_clk`` leaves the last three units presented at the pins
unseen by the read side, so the bench stops the clock three units after the
last unit it means to have written. A deeper capture would shift every stop
by a unit, and the stop after unit 68 would then find the FIFO empty at the
skip and fail on the underflow flags. The disabled lane is chosen so that
its skip read ends a cycle before a ``cfg_clk`` edge, and the write to
CONTROL is timed for its response to rise on that edge, on the assumption
that CONTROL, like SYM_LOAD, takes the value on the edge that raises the
write response.

The arrival-order cases have known weaknesses:

* The pick round's phase is not visible at the ports, so the
  consecutive-allocation case rests on the specification's sweep timing to
  step its phase.
* The reset with every entry in use bounds the number of sections sent
  loosely (16 to 48).
* The stated-rate case is capped at the 2,184 sections offered, so its
  headroom shows only in when the symbol's last section left.

Pick-order fault
----------------

The sign-off configuration holds a fault,
``tests/faults/tracker_release_1_1_pick.patch``, that takes the tracker's pick
back to release 1.1's order: no snapshot of the complete entries at the start
of a round, and no drop of an entry that was taken again. The sign-off's
faults check plants it in a copy of the project, and the bench must fail. In
the four-state simulator the fault fails the arrival-order run with the line
below, while the workload run still passes.

.. code-block:: text

   release of carrier 0 symbol 20 section 118 (arrival 18) sent ahead of the
   older carrier 0 symbol 20 section 109 (arrival 9)

Sweep index fault
-----------------

The equivalence job takes an unknown of the RTL as any value. The tracker's
pick reads the entries' taken flags at the sweep index, and an index past
entry 28 would read an unknown, so the tracker's assertion ``sweep_in_range``
holds the index below 29 at the end of every merge, in every bench run. The
second fault of the sign-off configuration,
``tests/faults/tracker_sweep_past_last.patch``, lets the sweep's last
position visit the lanes past the last entry with their valid bit low, which
changes no output. It fails all twelve runs on the assertion, 31 us in, and
the same fault with the assertion taken out passes all of them (run
equiv-1). With the read guarded in a copy of the RTL and of its synthesis,
the job proves the two equal without the setting, so no other unknown of the
RTL reaches an output or a macro pin.

Macro clock activity
--------------------

The macro clock activity check counts every macro clock pin's rising edges
in the functional mode from the release of ``core_rst_n`` against the cycles
in which the macro samples its access enable, the read and write clocks of
each register file apart. The two counts must be equal for every pin. It
runs the bench's workload and backpressure runs with the monitor as a second
top module (``tests/activity/``), on ``rtl/`` and on the layout netlist. It
rejects grid bank 5's gate held open in the RTL and the high register file's
write gate tied open in the netlist, each time with that pin alone
mismatched. The netlist runs are zero delay, so they prove the gates' logic
and connection, not glitches or enable timing, which the timing checks
cover. The monitor's list of the 15 pins is generated for each run from the
macro instances of the netlist that the run reads (the synthesized netlist
for the RTL runs), with each kit macro's clock pins and access enables, and
the instances must equal those of the RTL's flat reference. A macro added or
renamed in one and not the other fails before the simulation starts
(``make activity_pins_catches``, in CI). Release 1.3.1 kept the list by hand. The monitor counts from the release of the ``core_rst_n``
pin, not of the synchronized reset, and the workload has a single release. A
gate whose enable is held at 0 stops its macro and fails every bench run.

.. list-table::
   :header-rows: 1

   * - make target
     - runs
   * - ``macro_activity_rtl``
     - one run on ``rtl/``, the workload unless ``ACTIVITY_TEST`` names
       another
   * - ``macro_activity_netlist``
     - one run on the layout netlist (``build/final/fhc_slice.v``)
   * - ``macro_activity_all``
     - workload and backpressure on both
   * - ``macro_activity_catches``
     - grid bank 5's gate held open in the RTL must fail
   * - ``macro_activity_netlist_catches``
     - the high register file's write gate tied open in the netlist must
       fail

The macro clock arrival check, which held 14 of release 1.3.1's macro clock
pins within 10 ps of release 1.2's, was retired with the fold, since the
layouts of releases 1.1 and 1.2 are no longer built.

Mutants: the sign-off draws 30 mutants over all modules and 20 in control
logic.

Where the checks run
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - CI
     - ``make signoff``
   * - sign-off function checks (lock, design, bench, coverage, mutants)
     - ``signoff-function``
     - the whole sign-off run, with its faults check
   * - the bench in the four-state simulator
     - ``bench_four_state``, ``bench_four_state_catches``
     - ``bench_four_state``
   * - macro clock activity
     - ``macro_activity_rtl`` (workload and backpressure),
       ``macro_activity_catches``
     - ``macro_activity_all``
   * - four-state simulation after reset
     - ``xcheck``, ``xcheck_catches``, ``xcheck_netlist`` (placed netlist)
     - ``xcheck``, ``xcheck_netlist`` (final netlist)
   * - floorplan and scan check
     - ``check_floorplan``, ``check_floorplan_catches``
     - ``check_floorplan_final``
   * - measurements of the final layout
     - not run
     - ``measure`` (``scan_sim``, ``clock_report``, ``gray_spread``,
       ``lane_margin``, ``clock_slew``, ``shift_endpoints``,
       ``scan_enable``, ``hold_cells``)
   * - hand-off timed alone and timing models against it
     - not run
     - ``handoff_readback``, ``model_check``

``macro_activity_netlist_catches``, the catches of the measurements
(``measure_catches``) and of the hand-off checks
(``handoff_readback_catches``, ``model_check_catches``) need a built layout
and run in neither.

Releases 1.1 to 1.3.1
---------------------

Release 1.1's bench ran ``registers`` without the arrival-order cases and
did not cover the order of sections that wait for a pending entry while
every entry is in use (design review R-12). Its twelve runs took about 14 s
of simulation together, of which the hold in every queue slot took about
4 s. Its ``cfg_reset`` expected the first section to expire at the reset
after an odd strobe count.

Release 1.2's bench, the one in ``tb/``, added the arrival-order cases and
the reset with every entry in use, and took 32 to 45 s on this machine,
around the sign-off's aim of 40 s. Releases 1.3 and 1.3.1 ran it unchanged.

.. list-table::
   :header-rows: 1

   * - release
     - run
     - bench runs passing
     - coverage, lines / branches
     - mutants caught, all / control
   * - 1.1
     - signoff-13
     - 12 of 12
     - 99.7% / 98.9%
     - 30 of 30 / 20 of 20
   * - 1.2
     - signoff-14
     - 12 of 12
     - 99.7% / 98.9%
     - 30 of 30 / 20 of 20
   * - 1.3
     - signoff-15
     - 12 of 12
     - 99.7% / 98.9%
     - 30 of 30 / 20 of 20
   * - 1.3.1
     - signoff-16
     - 12 of 12
     - 99.7% / 98.9%
     - 30 of 30 / 20 of 20

In release 1.3 the draw put one mutant into the new gating (egress macro 1's
gated clock held at 1), which failed. With every gate's enable held at 1, all
twelve runs passed in the four-state simulator (a probe by hand, not one of
the checks), so such a mutant would survive the bench. Release 1.3.1 added
the macro clock activity check for that reason and ran it on its RTL and on
the eco2 layout's netlist. Its workload left grid bank 8 idle (0 edges,
0 accesses), so only the backpressure run showed that bank's gate opening
(272 edges in 272 access cycles). The twelve runs also passed in the
four-state simulator on release 1.3.1's RTL.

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
       ``core_clk``, utilization, SLVT share, at SS and FF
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
   * - ends timed in scan shift at SS and FF, by functional clock and pin
       (D, SI, other), in a session set up as the flow's repair sessions
       against the open timer on the sign-off's sequential files, with the
       worst path of each class on each side
     - ``shift_endpoints``
     - equal counts in every class
   * - ``scan_en`` from its pin to every scan enable pin at SS and FF, in
       the window that the integration notes give the chip's test
       controller (from the rising ``scan_clk`` edge to 1500 ps after it)
     - ``scan_enable``
     - every scan register reached, setup at the next edge and hold at the
       same edge met
   * - every hold cell of the final layout, followed to the ends that it
       serves and counted under the class of its least-slack end (scan
       input with its launch on the same clock leaf or another, D between
       domains, D from an input port, other D, reset pin, macro pin, output
       port) and the mode and corner of that slack, with the area and the
       cells in series
     - ``hold_cells``
     - every cell classified, in both modes at SS and FF
   * - floorplan and scan targets of the placed design and of the final
       layout before fill, with the outline computed by the specification's
       rule from the synthesized cell area until the RTL freeze of release
       2.0, and every pin's edge and order along the edge against the
       committed ``views/fhc_slice.pins.csv``
     - ``check_floorplan``, ``check_floorplan_final``
     - the floorplan of the specification, release 1.3.1's pin order
   * - rising edges at every macro clock pin against its access cycles, in
       the workload and backpressure runs, on ``rtl/`` and on the layout
       netlist
     - ``macro_activity_all``, ``macro_activity_rtl``,
       ``macro_activity_netlist``
     - equal counts at every pin
   * - the bench's fourteen runs in the four-state simulator on ``rtl/``
     - ``bench_four_state``
     - BENCH PASS in every run

Each check fails when its input or a section of its report is missing, and
each has a bad input under ``tests/`` that it was seen to reject (targets
ending in ``_catches``). The floorplan check's cases are a floorplan that
breaks its targets, a scan split that the chains do not follow and two
neighbouring north pins exchanged (``tests/cases/pins_swapped.tcl``).
The shift endpoint check's bad input is the kit's own sequential files on
the sign-off's side, which leave every register behind a clock gate
untimed, and the ``scan_en`` check's is one scan enable pin taken off the
tree (``tests/cases/scan_enable_detached.tcl``). The hold cell count's bad
input is a hold buffer on a register output that drives nothing
(``tests/cases/hold_cell_unserved.tcl``), which no mode and corner can
classify.

Since release 2.0 the timing checks of the project read the parasitics of
the sign-off's extractor (``make extract``). Up to release 1.3.1 they read
the router's own extraction: on release 1.3.1's layout the clock report's
skew over every sink was 69.2 ps at SS there, and the sign-off's parasitics
gave 66.4 ps for the same sinks (run signoff-16). The
comparison of ``cfg_clk`` against ``core_clk`` counts register clock pins
only. The open timer finds no path between ``cfg_clk`` and a macro pin on
release 1.3.1's layout, but the report itself does not check that.
