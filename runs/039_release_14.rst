Release run of release 1.4
==========================

A clean clone of commit f35c40a ran ``make signoff SIGNOFF_FLAGS=--release``
on this machine's 15 cores, from an empty build folder.

- ``SIGNOFF PASS`` for ``cappadocia_rdo`` (30 passed), ``cappadocia_rdo_eco``
  (31 passed) and ``cappadocia_rdo_fast`` (31 passed), the record check
  included, with nothing pending.
- Every own check of ``make signoff`` passed: the proofs and their failing
  cases, the lockstep and X-injection lockstep runs, the LEF comparison with
  release 1.2, the power breakdowns of both revisions, scan shift, the capture
  test and the test enable timing on both revisions, the layout checks, the
  industrial ECO's checks and ``make fast-checks``. ``make`` exited 0 after
  5,340 s.
- The routed DEFs of all three layouts are byte for byte those of the record
  runs (run 038), and the figures equal theirs.
- ``make handoff handoff-check`` on the same layouts, in the working build at
  4fa0051 (f35c40a with a README change), gave 63 of 63 items on each of the
  three revisions in 270 s, and ``make handoff-check-fails`` failed every bad
  input.

The kit's extra DRC rule sets ran afterwards on this run's three GDS files,
in this run's build, and found no marker (run 040).
