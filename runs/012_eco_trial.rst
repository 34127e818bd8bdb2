ECO trial on the signed-off layout
==================================

The industrial ECO stage (``make eco eco-record``) ran on the commercial
layout of run 010/011 under the industrial constraints (60 ps hold
uncertainty, 0.9 ns transition). Three rounds decided its present form.

First round. The ECO added 8 slew buffers and resized 3 cells, routed 23
nets again with 0 violations, and removed every net over 0.9 ns. The record
failed::

    FAIL eco-record: setup_wns_shift fell from 1.2778 to 1.2692 ns

The worst shift path runs from ``rst_n`` through the test-mode bypass of the
reset synchronizer to ``u_regs.bank1[86]``. Its net ``_001066_`` kept its
wires, but its extracted load rose from 0.107 to 0.109 pF. The resized driver
of a neighbouring net (``load_slew27503``, the enable of the settings bank's
clock gate) had its wires destroyed and routed again, now with a 593 um
Metal5 run on the adjacent track for 92 um. The ECO now extracts and times
its own routed layout and, where a mode lost setup, makes the driver of the
most slowed stage one size larger and routes again, at most three rounds.
Here one round sized ``_059608_`` from ``sg13g2_inv_2`` to ``sg13g2_inv_4``.

Second round. The record passed, but the sign-off command's electrical check
on the result found 18 pins over 0.9 ns (worst 1.079 ns), the test enables of
the clock gates and the ``test_mode`` buffers. Both modes hold ``test_mode``
by case analysis, so the ECO's timer saw no transition there while sign-off
checks those pins anyway. The ECO now lifts the case analysis on held inputs
for its slew repair and its slew count, which counts pins as sign-off does.

Third round, on main after the merge::

    The ECO added 8 cells and resized 7 of 80269 instances (0.02%, limit 2%), and moved 0 to legalize.
    It routed 31 nets again, with 0 router violations left, in 161 s.

=====================================  ======  =====
figure                                 before  after
=====================================  ======  =====
setup WNS, func, slow (ns)             0.406   0.406
setup WNS, shift, slow (ns)            1.278   1.455
hold WNS, both modes and corners (ns)  0.047   0.047
worst transition (ns)                  1.091   0.854
hold endpoints under 20 ps             0       0
pins over a slew limit                 40      0
=====================================  ======  =====

The sign-off command's slack, electrical and frozen checks passed on this
result (``--only slack,electrical,frozen`` with
``signoff/cappadocia_rdo_eco.toml``): hold +0.064 ns at fast, 0 pins over
0.9 ns (worst 0.855 ns), 8 cells added, 7 resized, 0 moved. The full run below
covers the other checks.

A full run of the industrial configuration on the same result
(``signoff run signoff/cappadocia_rdo_eco.toml``, 25 minutes on 8 threads)
then passed 30 checks, the equivalence of the ECO netlist with the base
netlist, ``frozen``, DRC and LVS among them, with setup +0.406 ns (func) and
+1.455 ns (shift) at slow, hold +0.064 ns at fast under 60 ps, and IR 0.08%.
Only ``record`` failed, because ``runs/signoff.csv`` has no recorded figures
for the industrial revision yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cappadocia_rdo_eco: run once with --record, and commit it
    SIGNOFF FAIL cappadocia_rdo_eco (not signed off): 30 passed; failed: record

The figures are not recorded here, so the industrial revision is not signed
off.
