Run release-5: release bars of release 1.3.1
============================================

``signoff run signoff/fhc_slice_eco2.toml --release`` on the clean checkout of
run signoff-16 at commit 00b5831 (14 minutes):

::

   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fhc_slice_eco2: 30 passed; not applicable: lock, antenna, levels, faults

With the pending list empty, the release bars find nothing open, and the
record item finds every recorded figure of the configuration as run
signoff-16 wrote it. Release 1.3.1 is signed off.
