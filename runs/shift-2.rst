shift-2: port references on the wires, the early start, and the lane branches
=============================================================================

With every session of the flow on the sign-off's sequential files (run
shift-1), the early start of the ``axil_*`` and ``sym_strobe`` inputs was
taken out of the flow's shift timing and the layout rebuilt from the
floorplan (build 1). Placement came out identical to release 2.0's. The
sign-off's timing then failed one end::

   fail hold/shift/FF: -0.001954 ns (at least 0), axil_wdata[10] to u_cfg_regs.write_data[10]$_DFFE_PP_/D;
   1 of 29194 endpoints miss

The routed repair session read the same end at +12.7 ps.

Cause
-----

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick as they are read. Every repair session read its
constraints before it estimated or extracted the wires, so it picked its
reference on a timing without wires: for ``scan_clk`` a ``cfg_clk``
register (``u_cfg_regs.cfg_eaxc_id[121]``), whose clock on the wires came
about 12 ps later at FF than the sign-off's reference
(``u_section_queue.reserve_onehot[17]``). Every shift input therefore read
about 12 ps more hold in the flow than at sign-off, and the ``core_clk``
ports of the functional mode 5 to 8 ps more. On release 2.0's layout the
same choice happened to land within a few picoseconds of the sign-off's, so
the early start of 45 ps was then all margin, while the gap of 14 ps that it
was set for came from an earlier layout's choice.

.. list-table:: Flow's routed session against the sign-off, hold at FF (ps, flow minus sign-off), build 1
   :header-rows: 1

   * - inputs
     - constraints read before the wires
     - read again on the router's extraction
     - read again on the sign-off's parasitics
   * - ``axil_*``, ``sym_strobe``, shift
     - +8.8 to +15.8
     - +1.5 to +8.5
     - +1.8 to +2.3
   * - lanes, shift
     - +8.0 to +9.3
     - +0.7 to +2.0
     - +2.2 to +2.6
   * - ``cp_*``, ``fft_*``, ``up_tready``, shift
     - +9.8 to +13.6
     - +2.1 to +6.3
     - -0.7 to +2.2
   * - ``cp_*``, ``fft_*``, ``up_tready``, functional
     - +4.7 to +8.3
     - -1.8 to +1.8
     -
   * - ``axil_*``, ``sym_strobe``, functional
     - -18.0 to -11.1
     - -17.8 to -10.9
     -

With the sign-off's parasitics the remaining 2 ps come from one reference
register serving both corners of the session. The ``cfg_clk`` inputs of the
functional mode read pessimistically because the generated clock's latency
mixes the corners in a session that holds both.

Fix
---

Each repair session defines its scenes, estimates or extracts the wires and
then reads the constraints of both modes again, so that the references follow
the wires as at sign-off (``read_constraints_on_wires``). The ``cfg_clk``
inputs keep an early start, now of 10 ps, because the router's extraction
still reads them up to 8.5 ps above the sign-off at FF, 6.4 ps on average,
while the routed repair keeps 5 ps of margin; the other inputs lie within
6.3 ps.

Build 2 (references on the wires, 10 ps early start) passed every slack item
of the sign-off's timing, but the lane inputs kept 76.9 ps of window setup at
SS, against release 2.0's 99.4 ps. The rising-edge branches carried as many
hold buffers as before but more of them BUFx4: ``lane0_data[14]`` had four
BUFx4 and two BUFx2 where release 2.0 had one BUFx4 and five BUFx2, which
took its window setup at SS from 113.2 to 75.8 ps, while its capture hold
at FF in the shift constraints rose only from 27.4 to 29.6 ps. The routed
stage takes whole buffers back, and one more would have left less than its
15 ps.

Build 3 gives the hold buffers of each lane input's rising-edge branch their
LVT twin, one at a time from the register back, while the window setup at SS
is under 110 ps and every mode and corner keeps 15 ps of hold, as the Gray
buses' step does with its own bounds. It swapped 125 buffers.

.. list-table:: Sign-off timing and own checks, builds 1 to 3 against release 2.0 (run signoff-22)
   :header-rows: 1

   * - figure
     - release 2.0
     - build 1
     - build 2
     - build 3
   * - setup, func, SS
     - +7.3 ps
     - +10.7 ps
     - +10.5 ps
     - +10.5 ps
   * - hold, func, FF
     - +10.7 ps
     - +9.5 ps
     - +9.6 ps
     - +9.6 ps
   * - hold, shift, FF
     - +4.0 ps
     - -2.0 ps (``axil_wdata[10]``)
     - +7.2 ps
     - +7.2 ps
   * - hold, shift, FF, ``axil_*`` and ``sym_strobe``
     - +48.5 ps
     - -2.0 ps
     - +27.4 ps
     - +27.4 ps
   * - lane window setup / hold, SS
     - 99.4 / 115.8 ps
     - 103.0 / 114.0 ps
     - 76.9 / 116.7 ps
     - 109.8 / 116.7 ps
   * - ``core_clk`` insertion and skew over every sink, SS
     - 333.7, 56.8 ps
     - 333.0, 56.8 ps
     - 334.6, 55.6 ps
     - 334.6, 55.6 ps

Build 3 is the release layout, and the whole sign-off of run signoff-23
gives the rest of its figures. Hold at FF in the functional mode stays
1.1 ps under release 2.0's, at a scan input of the packetizer's buffer
(``g_buffer[0].data[132]``), which the routed repair reads at +9.9 ps, above
its 5 ps margin.
