Run eco2-1: enable paths and macro clock pins on release 1.2's layout
=====================================================================

Read before the first ECO run, on release 1.2's routed layout (the clean
checkout of commit d1df1c3, run signoff-14) with the sign-off's parasitics
and 5% OCV, in a timing session of its own at SS and at FF. In that session a
trial gate was put in place of each macro's leaf buffer: its clock pin on the
leaf's input net, the macro pin on its output, its enable on the macro's own
enable net. The new nets carry no wire parasitics, and the leaf buffers stayed
on their input nets without loads.

Every macro clock pin has a leaf buffer of its own that drives nothing else:
``BUFx6f_ASAP7_75t_L`` at 13 pins and ``BUFx12f_ASAP7_75t_L`` at grid banks
1 and 5. Bank 5's leaf hangs on a trunk net and arrives at 184.8 ps, about
130 ps before the other macros.

.. list-table:: Release 1.2 at SS, enables at the macro pin
   :header-rows: 1

   * - macro pin
     - arrival SS / FF (ps)
     - enable setup slack at the macro, SS (ps)
   * - egress 0, 1 ``clk``
     - 317.4 / 187.2, 318.5 / 191.2
     - +215.7, +298.0
   * - grid banks 0 to 8 ``clk``
     - 184.8 (bank 5) to 318.3 / 109.0 to 190.4
     - +124.2 (bank 3) to +274.7
   * - register files ``rclk``
     - 320.9, 322.4 / 187.9, 190.3
     - +75.6, +74.8
   * - register files ``wclk``
     - 321.2, 322.7 / 188.2, 190.6
     - +576.0, +504.0

.. list-table:: Trial gates at SS, worst pins
   :header-rows: 1

   * - gate
     - arrival shift, BUFx6f leaves (ps)
     - arrival shift, BUFx12f leaves (ps)
     - register file read enable at the gate (ps)
     - lowest chip enable at the gate (ps)
   * - ICGx5
     - +0.7 to +7.9
     - +14.6, +17.1
     - +31.1, +32.9
     - +70.9
   * - ICGx8DC
     - -19.5 to -5.1
     - -5.2, -2.2
     - -1.3, -0.8
     - +33.8

At FF every enable has over 400 ps of setup and at least 112 ps of hold at the
gate. The decision taken from this reading: ICGx5 in place of each BUFx6f and
ICGx8DC in place of each BUFx12f, and no register decoded a cycle earlier,
since the tightest enable (the register files' read enable) met the gate with
about 31 ps.

What the reading missed: the gates' output wires, the leaf buffers' removal,
and the load of the gate's clock pin on the parent net. On the routed ECO
layout ICGx5 came 12 to 22 ps late (run eco2-3), and the register file read
enable kept 2 to 19 ps depending on the gate, not 31 ps.
