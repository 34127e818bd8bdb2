Release run of release 1.5
==========================

A clean clone of commit 6e98fb6 ran ``make signoff SIGNOFF_FLAGS=--release``
on this machine's 15 cores, from an empty build folder: synthesis and the
flow to GDS for the commercial revision, the industrial ECO on it, the speed
grade, the three sign-off runs, the proofs and every own check.

- ``SIGNOFF PASS`` for ``cappadocia_rdo`` (30 passed) and
  ``cappadocia_rdo_fast`` (31 passed), the record check included, with
  nothing pending.
- The industrial revision's sign-off did not finish in that make. Memory ran
  out while it ran beside the commercial one and the record run's own checks
  (run 043), and the kernel's out-of-memory killer ended it after its ``ir``
  check. The same command, ``signoff run signoff/cappadocia_rdo_eco.toml -j 7
  --release``, then ran in the same build with its own ``--out``, beside
  nothing but this make's own checks: ``SIGNOFF PASS`` for
  ``cappadocia_rdo_eco`` (31 passed), the record check included.
- Each of the three drew the same four surviving mutants as run 043, which
  ``make formal`` and the four-state reset check cover.
- The routed DEFs (``route.def``, ``final.def``, the industrial ``eco.def``
  and the speed grade's three) are byte for byte those of run 043's build,
  and the three GDS files equal run 043's record for record, the library and
  structure dates left out. The layout pictures drawn from run 043's DEFs
  are byte for byte those committed in ``doc/``.

::

    SIGNOFF PASS cappadocia_rdo: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cappadocia_rdo_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cappadocia_rdo_fast: 31 passed; not applicable: rebuilt, levels, faults

The speed grade's flow was paused for 13 minutes while run 043's speed grade
sign-off finished.

Own checks
----------

Every own check of ``make signoff`` passed: the proofs and their failing
cases, the four-state reset check, the port tests and their failing cases,
scan shift, the SRAM lead report, the capture test (574 of 574 enable faults)
and the test enable timing on both revisions, the LEF comparison with release
1.2, the lockstep and X-injection lockstep runs against release 1.2 with the
repair patch, the power breakdowns of both revisions, the layout checks, the
industrial ECO's checks and ``make fast-checks``. ``make`` exited 2 after
3 h 38 min (the pause and the shared machine included), and the only failure
in its log is the industrial sign-off that the kernel ended; the failing
cases' own errors are those the checks expect.

Views
-----

``make handoff handoff-check handoff-check-fails`` then ran in the same build
in 692 s, with the model writer's hook (``tools/views/liberty.tcl``) and the
view check that times each boundary input with every other data input at
the design's max transition:

- 63 of 63 items on each of the three revisions, and every one of the 12
  failing cases failed.
- Every Liberty arc of the 144 timed is within -0.4 and +3.3 ps of
  OpenROAD's timing. The two arcs that missed in run 042 now read:

::

    pass timing slow src_valid hold rise Liberty 0.68068 ns, own 0.68103 ns, -0.4 ps
    pass timing slow src_valid hold fall Liberty 0.64610 ns, own 0.64634 ns, -0.2 ps
    pass timing slow s_axil_awaddr[3] setup fall Liberty 2.60637 ns, own 2.60658 ns, -0.2 ps  (speed grade)
    pass timing typ s_axil_awaddr[3] setup fall Liberty 1.56829 ns, own 1.56803 ns, +0.3 ps  (speed grade)

The ``src_valid`` hold arc had been 6.7 and 6.9 ps more pessimistic because
the router's model writer timed the AND-OR gate whose two inputs both carry
the core reset synchronizer's last stage with the two inputs switching
together, which sign-off's timer does not do; the hook turns that off, and
the model's arc moved to the path report's. The speed grade's
``s_axil_awaddr[3]`` setup arc reads as in run 042 in the model. The view
check had timed it with the other inputs at 0 ns, where the model writer
times them at the design's max transition, 1.2 ns, and slew merging at two
gates that the address shares with other inputs carries that slew onto the
arc; the check now times the side inputs as the model writer does, and its
own figure moved from 2.60084 to 2.60658 ns.
