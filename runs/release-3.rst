Run release-3: release bars of release 1.2
==========================================

``signoff run signoff/fhc_slice_eco1.toml --release`` on the clean checkout
of commit d1df1c3, after run signoff-14 had built it, about 24 minutes.

::

    PASS  mutants      2 of 2 items passed, 772 s
    SIGNOFF PASS fhc_slice_eco1: 30 passed; not applicable: lock, antenna, levels, faults

Nothing is on the pending list. The record item compared the run's main
figures with the rows of ``runs/signoff.csv`` that run signoff-14 wrote, and
passed. The mutants are drawn over the patched RTL, and every one was caught.
