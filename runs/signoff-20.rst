signoff-20: clean checkout of the first release candidate
=========================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
30befd9 (flow of commit db728ba) in an empty build folder, at 8 threads, in
28 minutes 30 s, with the views of the same flow committed.

.. code-block:: text

   SIGNOFF FAIL fhc_slice (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
   fail doc/scan_chains.rst: differs from build/handoff/scan_chains.rst

The one failure is the scan chain table in the specification's folder, which
was still release 1.3.1's; the 15 views in ``views/`` were equal to the
rebuilt ones. The table is generated with the views and now committed with
them (commit 6d45aad). The run wrote release 2.0's figures into
``runs/signoff.csv`` (commit 17aee10).

Every own check passed, and the hand-off read back within 1 ps.

.. code-block:: text

   setup  func SS   +5.3 ps  up_tready -> u_egress_fifo.up_tdata[42]
                    +7.3 ps  lane 3 write Gray bus bit 5, +7.4 ps lane 1 bit 3
   hold   func FF  +10.7 ps  g_lane[1] FIFO word to word, scan input
   hold   shift FF  +4.0 ps  lane 1 write Gray bus bit 3
   placed cells 52,067   power 55.1 mW   drop 0.61% VDD

The paths from ``up_tready`` kept 47.8 ps of shift hold at FF with their
5.3 ps of setup: the hold buffers that serve one register alone were taken
back only on the lane inputs. The routed stage now takes them back wherever
a register's setup at SS is under 30 ps (commit 1bd2d6e); with the router's
extraction ``core_clk`` setup at SS went from +8.3 to +31.5 ps.
