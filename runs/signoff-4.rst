signoff-4: cfg_phase beside the AXI4-Lite pins
==============================================

The layout was rebuilt from the floorplan with the ``cfg_phase`` pin at the
west end of the AXI4-Lite group (commit e625781) and judged by the whole
sign-off, recorded.

.. code-block:: text

   PASS  slack        setup/func/SS 0.005393 ns, read_gray[4] of lane 0 to
                      its synchronizer (220 ps bound); hold/func/FF and
                      hold/shift/FF 0.00908 ns
   PASS  electrical, ir (0.935%), drc, lvs, routing, mutants (30 of 30,
         20 of 20), coverage (99.6% of lines, 98.7% of branches)
   FAIL  clocks       slew/func/TT: 71.299 ps (at most 60),
                      u_grid_memory.read_data[20]$_DFF_P_/CLK; 1 of 11758
                      pins over

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
   * - setup slack, func SS
     - -11.0 ps (``cfg_phase``)
     - +5.4 ps (Gray bus)
   * - ``cfg_phase`` path length
     - 337 um
     - about 240 um
   * - clock-pin slew at TT, worst
     - under 60 ps
     - 71.3 ps
   * - ``cfg_clk`` against ``core_clk`` at SS (plan 80 ps)
     - 80.4 ps
     - 98.7 ps

Placement first failed at the tree stage: with the pin in its new place,
setup repair on ideal clocks buffered the divider's output as data, and the
tree stage found no divider before the ``cfg_clk`` mux. The divider's output
nets are now kept out of repair from scan stitching to the tree stage.

The clock-pin miss is a grid read register at the far end of an 18-register
leaf behind the read register's clock gate. The tree builder aimed at 60 ps
at the slow corner, and the flow's timer reads that pin at 55.2 ps at the
typical corner, where sign-off's reads 71.3 ps. The next run has the builder
aim at 45 ps.
