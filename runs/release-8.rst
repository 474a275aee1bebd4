Run release-8: release bars of release 2.1
==========================================

``signoff run signoff/fhc_slice.toml --release`` on the clean checkout of
run signoff-26, brought forward to commit bb804ee (the run table of
signoff-26, no design file changed), with that run's build, in 17 minutes
54 s, while CI ran beside it:

::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt     16 of 16 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       2 of 2 items passed
   PASS  record      18 of 18 items passed
   SIGNOFF PASS fhc_slice: 31 passed; not applicable: frozen, antenna, levels

With the pending list empty, the release bars find nothing open, the lock
compares equal, the views committed at commit f9b437a equal those built from
the layout, and the record item finds every recorded figure as run
signoff-26 wrote it. Release 2.1 is signed off.
