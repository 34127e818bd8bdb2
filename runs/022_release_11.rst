Release 1.1 from a clean checkout
=================================

Commit 9d3c7f8 was cloned into an empty folder, with an empty build folder,
and built with ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
handoff handoff-check``. The sign-off command ran with ``--release`` on both
configurations, so the record of run 021 was compared and nothing could be
open::

    SIGNOFF PASS cappadocia_rdo: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cappadocia_rdo_eco: 31 passed; not applicable: rebuilt, levels, faults

``make signoff`` exited 0 after 1,791 s (30 minutes on 15 cores), with every
own check passed on both revisions: scan shift through every chain, the
four-state reset check with both of its failing cases, hold cells (0.39%),
utilization, pin sides, keep-out and TopMetal2, ECO budget (8 cells of 1,368
allowed), SRAM lead, and the ECO's change check and record with their
failing cases. ``make handoff handoff-check`` exited 0 after 217 s, with 63
of 63 items on each revision; the timing models' arcs of the four boundary
paths came within 3.9 ps of the block's own timing (limit 5 ps).

The routed DEF of both revisions was byte for byte that of run 021, and the
GDS files differ from it only in the date in their header. Every figure of
the two sign-off reports equals run 021's but the simulation time, so the
README's table quotes this run.

Not run here: the kit's extra DRC rule sets, which ``make signoff`` leaves
out and ``make extra-drc`` runs on these same GDS files (run 023).

A clean checkout of release 1.0 (commit dccd655) was also built with ``make
final`` beside this run. It reached the GDS with release 1.0's outline
(2312.16 x 1780.38 um, 10,580 flip-flops) in 2 minutes 20 seconds, so that
release still builds from its own checkout; its sign-off was not repeated.
