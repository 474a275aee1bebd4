Run signoff-14: clean checkout of commit d1df1c3, releases 1.1 and 1.2
=======================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone with an
empty build folder, 48 minutes. It rebuilt release 1.1's layout from the
frozen RTL and scripts, ran the ECO eco1 on it, ran the project's own checks
on both layouts, then the sign-off command on both configurations, and read
each hand-off back alone. Exit status 0.

::

    SIGNOFF PASS fhc_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    READBACK PASS: every slack within 1 ps of the sign-off's
    SIGNOFF PASS fhc_slice_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    readback func ss setup 7.1479 ps hold 36.8026 ps
    readback func ff setup 114.1812 ps hold 10.0372 ps
    readback shift ss setup 160.1530 ps hold 9.7206 ps
    READBACK PASS: every slack within 1 ps of the sign-off's

The clone has no lock folder beside it, so the lock item is not applicable
there; the lock check passes in the working checkout. Release 1.1's figures
equal those of run signoff-13. Release 1.2 against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func, SS / FF
     - +7.2 / +114.2 ps
     - +7.1 / +114.2 ps
   * - hold, func, SS / FF
     - +36.8 / +10.0 ps
     - +36.8 / +10.0 ps
   * - setup / hold, shift, SS
     - +168.3 / +9.4 ps
     - +160.2 / +9.7 ps
   * - ``core_clk`` at SS (project's clock report)
     - 282.2 to 310.6 ps
     - 282.8 to 346.8 ps
   * - ``cfg_clk`` at SS; against ``core_clk``
     - 327.8 to 332.0 ps; 49.8 ps
     - 329.2 to 333.3 ps; 64.0 ps
   * - ``core_clk`` port registers from their mean
     - 11.6 ps (SS)
     - 19.8 ps (SS)
   * - clock-pin slew at TT
     - 39.2 ps
     - 50.2 ps
   * - placed cells; registers
     - 48,108; 12,322
     - 51,357; 12,843
   * - power; drop VDD / VSS
     - 95.8 mW; 0.78% / 1.00%
     - 96.4 mW; 0.78% / 1.00%
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 3,381, 132, 0, 0; 6,267

The later ``core_clk`` registers are those of the section list, behind the
ECO's own clock gates, which hang on leaves of the tree that feed release
1.1's gates. Not run here: the four-state simulation of the bench runs,
which was run by hand for release 1.1 only.
