Release 1.0 from a clean checkout
=================================

A clean clone of commit dccd655, with an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff handoff-check handoff-check-fails

``make signoff`` rebuilt synthesis and every layout stage, whose final DEF was
byte for byte that of runs 013 and 015, then ran the ECO, whose DEF
was byte for byte that of run 015. Both sign-off runs, side by side with 7
threads each and with ``--release``, ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cappadocia_rdo: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       8 of 8 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cappadocia_rdo_eco: 31 passed; not applicable: rebuilt, levels, faults

The command accepted ``--release`` on both configurations, with nothing open
in ``signoff/pending``. It reported one difference from a run without it, the
same in both::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

Every own check passed, and each failing case failed as it must:

- commercial: four-state reset check, scan shift through the eight chains,
  hold cells 0.27% of 1,325,628 um2, utilization 52.14%, pins on their edges,
  keep-out and TopMetal2 empty in the GDS, ECO budget 11 of 1,605, and the SRAM
  lead reported at all eight macros (0.415 to 0.506 ns slow, 0.165 to 0.201 ns
  fast);
- industrial: scan shift through the eight chains of the ECO netlist, hold
  cells 0.27% of 1,325,726 um2, utilization 52.14%, pins, keep-out and
  TopMetal2, the change check (8 added, 11 resized, 0 removed, 2 resized cells
  moved, 0.024% of 80,269 instances), and the record, whose
  ``doc/eco_record.rst`` came out byte for byte as committed;
- the ECO refused hold repair under 1 ns of uncertainty, and the record and
  change check failed on their bad inputs.

``make`` exited 0 after 2,562 s. The views then took 271 s: both revisions'
views were written and passed 63 of 63 items each, and every failing case of
the view check failed.

=====================================  ==============  ==============
figure                                 commercial      industrial
=====================================  ==============  ==============
setup at slow, func (ns)               +0.406          +0.406
setup at slow, shift (ns)              +1.278          +1.445
hold at fast, both modes (ns)          +0.084          +0.064
hold uncertainty (ps)                  40              60
worst transition at slow (ns)          1.092           0.855
transition limit (ns)                  1.2             0.9
static IR drop                         0.08%           0.08%
DRC markers / LVS                      0 / pass        0 / pass
die area (um2)                         4,116,523       4,116,523
power, workload (mW)                   110.3           110.3
block_cycles / latency / turnaround    64 / 62 / 496   64 / 62 / 496
=====================================  ==============  ==============

Not run here: the kit's extra DRC rule sets (run 017), the trial syntheses
(run 009) and CI, which ran separately on the same commit.
