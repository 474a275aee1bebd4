Run release-9: release bars of release 2.2
==========================================

``signoff run signoff/fhc_slice.toml --release`` on the clean checkout of
run signoff-27, brought forward to commit 33f0a24 (the run table of
signoff-27, no design file changed), with that run's build, in 40 minutes
26 s, while CI ran beside it:

::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt     17 of 17 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       2 of 2 items passed
   PASS  record      18 of 18 items passed
   SIGNOFF PASS fhc_slice: 31 passed; not applicable: frozen, antenna, levels

With the pending list empty, the release bars find nothing open, the lock
compares equal, the views committed at commit 65047ad, the timing models'
chip-level constraints among them, equal those built from the layout, and
the record item finds every recorded figure as run signoff-27 wrote it. The
mutant check again keeps survivor 26 in the arrival marks. Release 2.2 is
signed off.

CI ran from a fresh clone of commit 8498338 with an empty home folder beside
it: 15 of 15 checks passed in 19 minutes 11 s.
