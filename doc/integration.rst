Quandary-FHC slice integration notes
====================================

``fhc_slice`` is delivered as a hard block for the gateway chip, which holds
eight copies. This document is for the owner of the chip's top level. The
behaviour at the ports is in the Quandary-FHC slice interface description.

Views
-----

``make views`` builds the views from the routed layout in ``build/final/``,
and ``make handoff`` copies those that the top level takes, with the pin
order and the two tables, into ``build/handoff/``. The same files are
committed in ``views/``, and the sign-off's rebuilt check holds them equal to
the ones built from the layout that it judges.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - layout
     - ``fhc_slice.gds`` (built only)
     - merged with the standard cells; the macros stay black boxes of the kit
   * - abstract
     - ``views/fhc_slice.lef``
     - size, pins and obstructions up to M7; the supply pins are the M9 straps
   * - timing model
     - ``views/fhc_slice.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - one corner each, written in a session with only that corner loaded,
       from constraints without the port drivers
   * - pin order
     - ``views/fhc_slice.pins.csv``
     - every signal pin by edge, with its layer and position
   * - lane margins
     - ``views/fhc_slice.lane_margin.ss.txt``, ``.ff.txt``
     - capture setup and hold margin of every lane input against the window
   * - Gray-bus spread
     - ``views/fhc_slice.gray_spread.ss.txt``, ``.ff.txt``
     - arrival spread of the Gray pointer buses of the four lane FIFOs
   * - netlist
     - ``fhc_slice.v`` (built only)
     - the routed netlist with scan
   * - parasitics
     - ``fhc_slice.ss.spef`` and the other corners (built only)
     - for flat timing of the chip
   * - constraints
     - ``constraints/fhc_slice.func.sdc``, ``constraints/fhc_slice.shift.sdc``
     - the block's own modes

Pin order
---------

The pin order lists every signal pin by edge, in order along the edge (north
and south from west to east, east and west from north to south). It is
generated from the layout's DEF by ``scripts/pin_order.py``. The lanes stand
on the west edge in the quad's order, lane 0 northmost, with ``fwd_clk``
between lanes 1 and 2, so the quad's lane-to-lane routing needs no crossing.
``core_clk`` is at the middle of the north edge, where the FFT engine abuts.

Clocks
------

``core_clk`` comes from the chip PLL. ``cfg_phase`` must come from the chip
clock controller that divides ``core_clk`` for the AXI4-Lite master, high in
the ``core_clk`` cycle before each rising edge of that divided clock, so that
the block's own ``cfg_clk`` rises on the same edge. ``fwd_clk`` comes with the
lane data from the quad and may stop at any time. ``scan_clk`` drives every
register in scan shift.

The block's clock insertion delays are in the timing model. A chip-level
tree that balances the blocks must use them, not the ideal figures.

Source-synchronous capture
--------------------------

The lane inputs are captured on both edges of ``fwd_clk`` in registers
within a few microns of their pins. Nothing cancels the insertion delay of
``fwd_clk``, so the timing model gives each lane input setup and hold arcs
against both edges of the ``fwd_clk`` pin. The window at the pins is 220 ps
either side of every edge, including the quad's lane-to-lane skew. The
per-lane table of setup and hold margin against that window at SS and FF is
made by ``make lane_margin`` on the routed layout and committed as
``views/fhc_slice.lane_margin.ss.txt`` and ``.ff.txt``. In run signoff-8 the
worst margins were 68.7 ps of setup and 103.9 ps of hold at SS and 134.6 ps of
setup and 138.4 ps of hold at FF. The arrival spread of the lane FIFOs' Gray
buses, made by ``make gray_spread`` and committed beside them, was at most
64.4 ps at SS and 31.2 ps at FF.

Power
-----

The supply pins are the M9 straps of VDD and VSS. The static drop analysis
feeds them at the chip's bump sites, given in ``signoff/power_sources.toml``,
with each macro's Liberty power and the specification's figure for it added. The drop within the block is part
of the 2.5% that the chip allows on each rail, and the chip's own share comes
on top.

Scan
----

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold
``fwd_clk`` registers, chain 7 the ``cfg_clk`` registers and chains 8 to 15
the ``core_clk`` registers. In shift, ``test_mode`` and ``scan_en`` are 1 and
every register runs on ``scan_clk``. ASAP7's scan flip-flop has only an
inverting output, so a chain inverts every bit that passes an odd number of
its registers; ``build/measure/scan/chains.txt`` lists each register with its
position and polarity.
