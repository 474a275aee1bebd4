Run release-4: release bars of release 1.3
==========================================

``signoff run signoff/fhc_slice_eco2.toml --release`` on the clean checkout of
run signoff-15 at commit 86ef647 (16 minutes):

::

   FAIL  goals        10 of 11 items passed, 0 s
   SIGNOFF FAIL fhc_slice_eco2 (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, levels, faults

The release bars allow nothing open, and the goal ``nets_rerouted`` (433
against 400) is on the pending list. Every other check passed, the record
among them. Release 1.3 is therefore not signed off; its open items are
listed in the release notes (Release 1.3).
