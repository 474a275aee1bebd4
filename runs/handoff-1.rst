handoff-1: the hand-off views timed alone
=========================================

``make handoff_readback`` reads only the hand-off netlist, parasitics and
constraints of build r18 (commit 5ea22e3's flow), with the kit's cell
Liberty and the macros' typical view, in a fresh timing session for each mode
at SS and FF, and compares the worst slacks with those of the sign-off's
timing of the same layout (run signoff_r18, ``--only slack,clocks,electrical``).

.. code-block:: text

   mode   corner check   readback_ps   signoff_ps    diff_ps
   func   ss     setup         6.756        6.756     -0.000 ok
   func   ss     hold         35.788       35.787      0.001 ok
   func   ff     setup       112.872      112.872      0.000 ok
   func   ff     hold         10.202       10.202     -0.000 ok
   shift  ss     setup       153.789      153.789     -0.000 ok
   shift  ss     hold         21.794       21.794     -0.000 ok
   shift  ff     setup       271.372      271.372     -0.000 ok
   shift  ff     hold          7.840        7.840     -0.000 ok
   READBACK PASS: every slack within 1 ps of the sign-off's

Two things had to change before the figures agreed. The router's own
extraction gives the via cuts no resistance; on its parasitics the fast
corner's hold slack was 4.0 ps from the sign-off's and the scan shift setup
8.8 ps, so the hand-off parasitics come from the open extractor with the
kit's cut resistance, which gives the sign-off's SPEF. And the constraints
of each mode are written once for each corner, with every port budget as a
plain delay against the register nearest that corner's mean clock arrival:
the sign-off picks that register afresh at each corner, and no single
register served both. Resolved by the router's timer, the scan shift setup
slack at SS read 149.824 ps against 153.789; that timer averages the
rising-edge registers only and picked another register. The open timer
picks the sign-off's.

The read-back rejects constraints with one budget changed
(``make handoff_readback_catches``: the output budget of ``fft_td_valid``
raised from 362 to 962 ps gives -340.721 ps of setup at SS).

A top level that times the block in scan shift needs the copies of the kit's
sequential Liberty that ``make timing_libs`` writes, in which the clock gates'
arc has no condition on its enables; with the kit's own files the registers
behind clock gates with tied enables go unclocked.
