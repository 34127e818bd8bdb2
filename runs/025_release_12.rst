Release 1.2 from a clean checkout
=================================

Commit e5bb3d4 was cloned into an empty folder, with an empty build folder,
and built with ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
handoff handoff-check``. The sign-off command ran with ``--release`` on the
three configurations, so the record of run 024 was compared and nothing could
be open::

    SIGNOFF PASS cappadocia_rdo_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cappadocia_rdo_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cappadocia_rdo: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` exited 0 after 4,347 s (72 minutes on 15 cores, with CI
running on another clean checkout beside it), with every own check passed:

- scan shift through every chain on all three layouts, and the four-state
  reset check with its two failing cases;
- hold cells (0.39%), utilization, pin sides, keep-out and TopMetal2 on all
  three layouts, the ECO budget on both commercial layouts and the SRAM lead
  report, with the layout checks' failing cases;
- the metal-only stage's failing case, the functional-mode proof against
  release 1.1 (equivalent) and its capture-mode case (not equivalent), the
  mask comparison (Metal1 to Metal5 and Via2 to Via4) and its failing case,
  and the test enable report and its failing case on release 1.1;
- the capture test: 528 of 528 on the commercial revision in 73 s and on the
  industrial one in 73 s (256 random and 7 searched patterns each), 0 of 528
  on release 1.1 (its failing case, 279 s), and the exception case;
- the industrial ECO's change check and record with their failing cases.

``make handoff handoff-check`` exited 0 after 197 s, with 63 of 63 items on
each revision.

The routed DEF files of the metal-only and industrial layouts were byte for
byte those of run 024, which run 026 checked with the extra DRC rule sets. The
GDS files differ from run 024's only in their dates: a layer-by-layer
comparison of each pair (``scripts/compare_masks.py``) found no layer and no
net different. Every sign-off figure equals run 024's, and the regenerated
``doc/eco_record.rst`` differs from run 024's only in the capture tests' run
times, so the README's table quotes this run.

CI (``.ci/run``) on a clean clone of e5bb3d4 with an empty HOME passed in 905
s beside this run.

Release 1.1 from its own checkout
---------------------------------

A clean checkout of release 1.1 (commit 9d3c7f8) was built with ``make final``
earlier the same day. Its routed DEF was byte for byte the one from which the
metal-only ECO starts, so release 1.1 still builds from its own checkout; its
sign-off was not repeated there, and ``cappadocia_rdo`` above is the same
layout.
