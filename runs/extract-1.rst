extract-1: the own clock checks on the sign-off extractor's parasitics
=====================================================================

The clock report, the clock-pin slew check, the lane margins and the
Gray-bus spread of the final layout read the parasitics that the router
wrote with the layout (``build/final/fhc_slice.CORNER.spef``). The router's
extraction gives the via cuts no resistance. The sign-off extracts the
layout itself with the open extractor, the kit's rules and the cut
resistance of the platform's wire settings, and the project's hand-off step
does the same (``make extract``). On the layout of run signoff-17, the
hand-off file and the sign-off's file of each corner differed only in their
date line.

The measurements of the final layout now read the hand-off file
(``MEASURE_SPEF``, commit d4a2b58), and ``make signoff`` extracts before it
measures. On the layout of run signoff-18, the two readings side by side:

.. list-table:: ``core_clk`` and clock-pin slew, one layout (signoff-18)
   :header-rows: 1

   * - figure
     - router's extraction
     - sign-off's extractor
   * - every sink, SS: insertion, skew
     - 333.0 ps, 32.0 ps
     - 335.0 ps, 33.7 ps
   * - registers, SS: insertion, skew
     - 331.6 ps, 30.6 ps
     - 332.6 ps, 31.3 ps
   * - every sink, FF: insertion, skew
     - 202.2 ps, 30.1 ps
     - 204.5 ps, 30.4 ps
   * - worst register clock pin slew, TT
     - 36.9 ps
     - 40.8 ps
   * - worst clock gate clock pin slew, TT
     - 61.2 ps
     - 63.1 ps
   * - worst macro clock pin slew, TT
     - 22.6 ps
     - 22.7 ps

The sign-off's own clock slew figure on that layout was 40.75 ps at the
register clock pins, which the new reading gives within 0.1 ps. On this
layout the sign-off's extractor reads the skew 0.3 to 1.7 ps larger, where
release 1.3.1's layout read 2 to 3 ps smaller; the cut resistance adds to the
later, longer branches here.

Every catch case still fails its check on the new parasitics (``make
clock_report_catches clock_report_macro_catches clock_slew_catches
clock_slew_macro_catches MEASURE_STAGE=final``):

.. code-block:: text

   FAIL SLVT share: 40.0% over the limit of 32%
   clock_report.tcl rejected the bad design
   FAIL core_clk insertion: 542.8 ps over the limit of 350.0, latest u_grid_memory.g_bank[0].u_sram.u_macro/clk at 542.8 ps
   FAIL core_clk skew: 241.4 ps over the limit of 80.0, ...
   clock_report.tcl rejected the bad design
   FAIL clock path slew: 14 of 15006 clock tree pins over the limit of 60 ps
   clock_slew.tcl rejected the bad design
   over   177.6 ps  clock pin     60.0 ps  u_grid_memory.g_bank[0].u_sram.u_macro/clk
   clock_slew.tcl rejected the bad design
