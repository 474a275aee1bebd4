signoff-18: both modes in one repair session
============================================

``make signoff`` ran in the project's build at 8 threads on the layout of
commit 43ef571 (measurement rules of commit d4a2b58), in 27 minutes. It is
the first whole sign-off of a release 2.0 layout that went through the
routing step.

.. code-block:: text

   SIGNOFF FAIL fhc_slice (not signed off): 28 passed; failed: electrical, rebuilt, record; not applicable: frozen, antenna, levels
   fail slew/func/SS: 3 pins over; worst hold23745/A 0.333 ns (at most 0.32), hold23752/A 0.3231 ns (at most 0.32)

The slack check passed in both modes at every corner. The paths from
``up_tready`` that failed in run signoff-17 kept +59.2 ps of setup at SS.
The least setup at SS was +2.2 ps on lane 3's write Gray bus against its
220 ps bound, and the least hold +2.4 ps in shift at FF.

The three slew failures are hold buffers of the global route stage's second
hold pass, each at the far end of a grid write data net that an INVx11 in the
bank mux's slot drives to nine macro pins (wire 82 fF, pins 40 fF). Only macro
pins, which carry no slew limit, stood at those ends before. The stages now
repair the limits after hold (run cts-7). The views and the run table were
release 1.3.1's and release 2.0's earlier figures.

Every own check passed, on the parasitics of the sign-off's extractor for
the first time (run extract-1): ``core_clk`` insertion 335.0 ps and
skew 33.7 ps over every sink at SS, register clock-pin slew 40.8 ps at TT. The hand-off
read back within 1 ps. Hold buffers: 8,311. Placed cells: 54,064. Power
55.6 mW, static drop 0.46% VDD and 0.50% VSS.
