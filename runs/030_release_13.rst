Release 1.3 from a clean checkout
=================================

Commit 6217637 was cloned into an empty folder, with an empty build folder,
and built with ``make signoff SIGNOFF_FLAGS=--release``, which rebuilt
release 1.1's layout, the metal-only and industrial ECOs of release 1.2 and
the speed grade from their sources and signed off the four levels with
``--release``::

    SIGNOFF PASS cappadocia_rdo: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cappadocia_rdo_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cappadocia_rdo_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cappadocia_rdo_fast: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` exited 0 after 5,212 s (87 minutes on 15 cores, with CI
beside it), with every own check passing: those of releases 1.1 and 1.2 as in
run 025, and ``make fast-checks`` on the speed grade (scan shift through its
eight chains, the capture test with 528 of 528 faults observed, hold cells
0.44%, utilization 53.03%, pin sides, keep-out and TopMetal2, the SRAM lead,
the four-state reset check on release 1.2's RTL, and its LEF against release
1.2's commercial one, each with its failing case).

The routed DEFs of release 1.1 and of both revisions of release 1.2 are byte
for byte those of run 025, and the speed grade's is that of runs 028 and 029.
The speed grade's figures equal run 029's: setup +0.228 ns, hold +0.071 ns,
shift setup +0.958 ns, IR drop 0.08%, power 89.2 mW, DRC 0, LVS pass.

CI (``.ci/run`` on a clean clone of 6217637 with an empty HOME) passed in
901 s beside it.

Faults found on the way
-----------------------

* A first release run, on commit f880271, was stopped when the CI run beside
  it failed at ``make xcheck``: the reset check's folder was set in
  ``tests/checks.mk`` after the target that names it, so the plain target
  asked for ``/xcheck.log``. Commit 6217637 sets it first, and the run was
  started again.
* ``make handoff`` then failed on the speed grade's constraints: its views
  read the extraction from ``build/fast/spef``, where the working build still
  held an extraction of the layout before the ECO, and a clean build has
  none. Commit 0f6e7db points them at ``build/fast/eco/spef``.
* ``make handoff-check-fails`` failed on two cases that no longer failed the
  check. The keep-out copy's edit named release 1.0's outline and matched
  nothing since release 1.1, and a setup arc made 3% longer moved release
  1.1's 0.05 ns arc by 1.5 ps, under the 5 ps tolerance. Commit e38da30
  makes both independent of the outline and the arc, and each case's copy
  must differ from the original.

Hand-off views
--------------

In the same build, checked out at e38da30, ``make handoff handoff-check``
exited 0 after 263 s with 63 of 63 items on each of the three revisions
(commercial, industrial and the speed grade). The models' arcs came within
3.9, 2.9 and 2.7 ps of the block's own timing (limit 5 ps).
``make handoff-check-fails`` then failed each revision's four bad inputs as it
must.

Commits 0f6e7db and e38da30 change only the hand-off rules and the failing
cases of the view check, which ``make signoff`` does not read, so release 1.3
is e38da30 with this run's sign-off.

Older releases
--------------

Clean clones of the earlier releases were built beside this run: e5bb3d4
(release 1.2, ``make final metal eco``) in 281 s, with the three routed DEFs
byte for byte those of run 025; 9d3c7f8 (release 1.1) and dccd655 (release
1.0), ``make final``, in 96 s and 151 s, each to its GDS.
