faults-1: release 2.1's RTL against the bench cases of its three faults
=======================================================================

Three faults of release 2.1's RTL were each written into the bench as a case
that fails on that RTL, before the mend, and passes on release 2.2's. The
bench was run in the sign-off's bench check and in the four-state simulator.

Queue hold. With 12-bit arrival numbers the queue opened the next block of
1,024 numbers only when no live section of the block before the current one
was left, so one section that stayed live while about 2,048 later ones
arrived held ``cp_tready`` low until it left. A numSymbol 14 section does so
within its first symbol at the stated rate, and sections offered meanwhile
went late. The ``arrival_window`` case keeps a section of 14 symbols and one
for a symbol 15 ahead live while 1,200 later sections arrive, 80 a symbol, and
a watch fails the run when a beat waits while a queue slot is free.

.. code-block:: text

   2.1: cp_tready low for 9 cycles with at most 127 queue slots in use (121 sections live, 0 late, 6 reserved),
        the message in progress from arrival number 2044                                   (arrival_window)
   2.1: cp_tready low for 9 cycles with at most 115 queue slots in use (113 sections live, 0 late, 2 reserved),
        the message in progress from arrival number 2048                                   (queue_reuse)

Mend: 30-bit arrival numbers, compared modulo 2^30, in the record bits that
held the start symbol index, which the queue now forms from the record's
frameId, subframeId, slotId and symbolId (commit bd13537). The window works
on blocks of 2^28 numbers. Under it, ``queue_reuse`` now passes 2,000
sections by one long section, 3,040 by 32 old live sections in each quarter
of the slots, and 52,223 by one in slot 127, and the old sections leave
first each time.

Symbol tag. The configuration registers took ``sym_strobe`` into a register
at the pin and stepped the counter one ``cfg_clk`` cycle later, so a run
whose first pair came one or two ``core_clk`` cycles after the edge that took
the strobe carried the old symbol. Its section never completed. The
``strobe_timing`` case starts carrier 2's run one cycle before, at, and one,
two and three cycles after that edge.

.. code-block:: text

   2.1: first pair of carrier 2 taken at core_clk edge E + 1, E the cfg_clk edge that took sym_strobe:
        the section for the new symbol 3003 was not sent                                   (E + 2 the same)
   2.1: strobe taken by cfg_clk edge 2 after cfg_rst_n asserted: TRK_MISS 2 with 0 strobes since the reset, expected 3

Mend: the counter, its index and the toggle step on the edge that takes the
pin (commit bd13537). The strobe taken by the second edge after
``cfg_rst_n`` asserts is now a symbol start too, which the interface states.

False overflow. A lock read that found the lane FIFO empty still moved the
read pointer, by 17 at the skip, and nothing restarted the pointers, so a
``fwd_clk`` that stopped there and ran again saw the pointer 32 or more
behind and raised the sticky overflow flag. ``fwd_stop`` stops ``fwd_clk``
for 300 cycles just after lane 0 has read each of samples 21 to 27, and
after unit 76, and expects LANE_STATUS 0xF0FF once the lanes relock.

.. code-block:: text

   2.1: LANE_STATUS after a stop at sample 23 of lane 0 reads 0000ffff, expected 0000f0ff
        (samples 23 to 27 and unit 76 fail; 21 and 22 pass in the bench's clock phase)

Mend: a lock read of an empty FIFO starts the empty handshake (commit
bd13537), and so does a read pointer past the writes in a lane out of lock
(commit 5b65c64, design review R22-03).

Cases of the design review. The review of the mends (R22-03 to R22-06) gave
four more cases, each now in the bench, run on copies of commits 2779f65
(release 2.1) and bd13537 (the first mend) as well.

.. code-block:: text

   registers, SYM_LOAD against a strobe on each edge from three before to three after the one that raises
   the write response; on 2.1:
     sym_strobe taken on the edge that raised the SYM_LOAD write response: SYM_NOW 0e204a and SYM_LOAD 000e204a
     after the strobe, expected 0a7005 and 800e204a
   strobe_timing, a section's last pair 6 to 2 cycles before the edge that takes the next strobe; on 2.1:
     packet of carrier 2 symbol 4003 section 623, whose last PRB had its last pair taken 3 core_clk cycles
     before the edge that took the next strobe, so that its entry expired
   fwd_stop, lanes that leave lock at a skip that finds fewer than 17 entries, fwd_clk stopped after each of
   units 68 to 81, and a lane disabled in the cycle after its skip read; on bd13537:
     fwd_clk stopped after unit 68 of a basic frame was written, lanes 1110 leaving lock at the skip of units
     69 to 4: LANE_STATUS 00001eff, overflow on lanes 1110
   cfg_reset, the sections held through the resets leave their queue slots: four messages of 32 must fill the
   empty queue; passes on 2.1 as on 2.2, and a bench that holds one slot more fails it:
     C-plane held with 3 of four messages of 32 sections committed to an empty queue

A sweep of the last pair from 8 to 0 cycles before the strobe's edge sends the
section at 8 to 4 and expires it at 3 to 0 on release 2.2, and sends it down
to 2 on release 2.1.

.. list-table::
   :header-rows: 1

   * - run
     - release 2.1 RTL
     - release 2.2 RTL
   * - ``queue_reuse`` (with ``arrival_window``)
     - fail
     - pass
   * - ``cfg_reset`` (with ``strobe_timing``)
     - fail
     - pass
   * - ``fwd_stop``
     - fail
     - pass
   * - ``registers`` (with ``arrival_order``)
     - fail
     - pass
   * - the other eight runs
     - pass
     - pass

The runs take 29 to 32 s of simulation together in the sign-off's bench
check, against its aim of 40 s.

Not reached by any run: the arrival hold itself and the marks behind it, which
need 2^28 arrivals with one section live. The sign-off's mutant check draws
one mutant there (``block_opening`` inverted where the marks are set), which
survives every run.
