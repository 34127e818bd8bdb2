Third sign-off run
==================

The third full sign-off ran on commit 49c4482 (``build/signoff/lead``), after
three changes to the layout of run 005:

* rows stop a micron short of the keep-out, because the n-well of the last
  fill cells reached 0.08 um into it (seen by the own GDS check);
* the SRAM clock branches no longer tap a tree net that already has eight
  loads, after a quick run showed the first tree buffer driving 15;
* the RTL numbers the rate estimate's stored square bits from zero, and the
  unread reserved inputs are listed.

The kit's extra DRC rules were left out (``[decks] extra_rules = false``), as
a release of a block over 10,000 cells does. The run took 18.5 minutes on 8
cores::

    PASS  lock, design, size, structure, bench, crossings, antenna, equiv,
          coverage, placement, grid, parasitics, electrical, slack, corners,
          macros, constrained, exceptions, clocks, sdc, power, gatesim, ir,
          rtl, routing, mutants, lvs, drc, goals
    ERROR record       runs/signoff.csv has no row for cappadocia_rdo: run once
                       with --record, and commit it
    SIGNOFF FAIL cappadocia_rdo (not signed off): 29 passed; failed: record

=====================================  ==========  ==========  ==========
figure (sign-off, extracted)           slow        typical     fast
=====================================  ==========  ==========  ==========
setup WNS, func (ns)                   0.418       2.154       2.567
setup WNS, shift (ns)                  1.975       3.952       5.080
hold WNS, both modes (ns)              0.213       0.123       0.038
=====================================  ==========  ==========  ==========

Other figures: clock latency 1.45 ns at slow, skew 0.24 ns, clock slew at
typical 86 ps; power 133.7 mW on the workload run; static IR drop 0.09%;
1,319,003 um2 of cells in 80,375 placed instances; 0 router violations and 0
DRC markers; mutants 96.7% (all) and 100% (control); coverage 100% of lines
and branches.

The own checks on this layout (``make`` targets with ``SIGNOFF_OUT`` set to
this run) passed for hold cells (0.40%), utilization (52.18%), pin sides, the
keep-out and TopMetal2 in the GDS, and the ECO budget (1 net over 0.9 ns, no
hold endpoint under 20 ps, against 1,607 allowed). The SRAM clock lead failed:

================  ==========  ==========
macro             slow (ns)   fast (ns)
================  ==========  ==========
u_orig_ram        0.298       0.139
u_bg_ram          0.453       0.219
u_coef_bd_ram0    0.359       0.160
u_coef_bd_ram1    0.365       0.163
u_coef_ord_ram0   0.283       0.105
u_coef_ord_ram1   0.281       0.109
u_pred_ord_ram    0.637       0.280
u_pred_bd_ram     0.667       0.298
================  ==========  ==========

With the fanout guard the taps that run 005 used for the prediction and
ordinary coefficient pairs were full, so the lead moved away from the window
at slow as well. The window cannot hold at both corners with a buffered lead
(run 005), and stays open.

Run 008 repeated the whole sign-off on the same commit and layout with
``--record`` (``build/signoff/release_candidate``, 22 minutes on 8 cores),
which wrote ``runs/signoff.csv``::

    SIGNOFF PASS cappadocia_rdo: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

A fresh clone of commit 5e28301 rebuilt the flow from synthesis to GDS with
``make final`` in 2 minutes 14 seconds, and its final DEF was byte for byte
the one that runs 007 and 008 read (sha256 8f18be93...). The full
``make signoff`` was not repeated in that clone.
