Release sign-off from a clean checkout
======================================

A clean clone of commit 0b942fe (RTL at its freeze, b4289b4) ran
``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` with an empty build
folder. The flow rebuilt synthesis and every layout stage, and its netlist and
final DEF were byte for byte those of run 010. The sign-off command then
ended::

    PASS  slack        30 of 30 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cappadocia_rdo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check of ``make signoff`` passed (scan shift through the eight
chains, the four-state reset check and both their failing cases, hold cells
0.27%, utilization 52.14%, pin sides, keep-out and TopMetal2 in the GDS, ECO
budget 11 of 1,605), with the SRAM lead reported at 0.42 to 0.51 ns at slow
and 0.17 to 0.20 ns at fast. ``make`` exited 0 after 34 minutes on a machine
that was also running other jobs. The recorded figures in
``runs/signoff.csv`` are this run's; the figures match run 010 (setup
+0.406 ns at slow, hold +0.084 ns at fast, 110.3 mW).

The kit's extra DRC rules were left out, as in the earlier runs
(``[decks] extra_rules = false``).
