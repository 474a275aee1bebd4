Run release-7: release bars of release 2.0.1
============================================

``signoff run signoff/fhc_slice.toml --release`` on the clean checkout of
run signoff-23, brought forward to commit 91f7496 (the run table of
signoff-23 and the tool notes, no design file changed), with that run's
build, in 14 minutes 59 s:

::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt     16 of 16 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       2 of 2 items passed
   PASS  record      18 of 18 items passed
   SIGNOFF PASS fhc_slice: 31 passed; not applicable: frozen, antenna, levels

With the pending list empty, the release bars find nothing open, the lock
compares equal, the views committed at commit efa06cd equal those built from
the layout, and the record item finds every recorded figure as run
signoff-23 wrote it. Release 2.0.1 is signed off.
