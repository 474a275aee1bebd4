Run eco2-3: gate size against macro pin arrival
===============================================

The third build of run eco2-2 put ICGx5 in place of the 13 BUFx6f leaves and
ICGx8DC in place of the two BUFx12f leaves, as run eco2-1 had decided. On the
routed layout, with the router's extraction before and after, the macro pins
arrived late at SS:

.. list-table::
   :header-rows: 1

   * - gate
     - pins
     - arrival shift at SS (ps)
     - register file read enable setup at SS (ps)
   * - ICGx5
     - 13
     - +12.3 to +19.4
     - +13.6, +16.0
   * - ICGx8DC
     - 2 (banks 1, 5)
     - +8.6, +11.8
     -

ICGx5 takes about 57 ps from clock to output on the 25 fF pin at SS, 11 ps
more than the BUFx6f it replaces, and its output wire adds 3 to 5 ps. The trial
of run eco2-1 had no output wire and kept the removed leaf's load, so it read
about 10 ps early.

Every size was then put on the same routed layout in turn, one corner a
session, and timed on the router's extraction. At SS:

.. list-table::
   :header-rows: 1

   * - gate
     - arrival shift, 15 pins (ps)
     - slew (ps)
     - read enable setup (ps)
     - lowest chip enable setup (ps)
   * - ICGx5
     - +12.2 to +21.8
     - 49.6 to 57.0
     - +16.5, +18.9
     - +48.2
   * - ICGx6p67DC
     - -2.7 to +14.7
     - 36.6 to 44.1
     - +4.4, +9.6
     - +7.0
   * - ICGx8DC
     - -5.4 to +11.9
     - 31.4 to 38.5
     - +4.4, +9.6
     - +6.9

At FF every size stayed within 10.1 ps. ICGx8DC was taken for every pin, placed
at its leaf's place; its larger setup (92 ps against 54 ps at SS) is paid back
by its shorter lead. The next build (run eco2-4) measured -4.1 to +12.3 ps at
SS, with the register file read enables at +2.0 and +6.5 ps.
