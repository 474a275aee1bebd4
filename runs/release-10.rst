Run release-10: release bars of release 2.2.1
=============================================

``signoff run signoff/fhc_slice.toml --release`` on the clean checkout of
run signoff-28, brought forward to commit a0d6427 (run records and
documents, no design file changed), with that run's build, in 24 minutes
4 s, while CI ran beside it:

::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt     17 of 17 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       2 of 2 items passed
   PASS  record      18 of 18 items passed
   SIGNOFF PASS fhc_slice: 31 passed; not applicable: frozen, antenna, levels

With the pending list empty, the release bars find nothing open, the lock
compares equal, the committed views, the functional constraints of commit
e6372d3 among them, equal those built from the layout, and the record item
finds every recorded figure as runs signoff-27 and signoff-28 wrote it. The
mutant check again keeps survivor 26 in the arrival marks. Release 2.2.1 is
signed off.

CI ran from a fresh clone of commit a0d6427 with an empty home folder beside
it: 15 of 15 checks passed in 11 minutes 47 s.
