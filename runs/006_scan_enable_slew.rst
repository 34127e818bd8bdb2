Scan enable slew
================

Run 005 passed the slew limit, but only just: the test enables of six clock
gates, behind ``rebuffer12452``, read 1.19 to 1.20 ns at slow against 1.2 ns,
after extraction by sign-off. The same nets were at 1.258 ns in run 004.
The functional constraints hold ``scan_en`` at 0, and repair takes nets under
case analysis for constant, so ``-case_ports`` and the slew margin of run 005
did not bring these nets under the margin. The repair stages now lift the case analysis on ``scan_en``
while ``repair_design`` runs, and set it again after.

The layout was rebuilt in a scratch build folder on the same netlist, and the
slew was read on both layouts with OpenROAD's extraction at nominal RC (not
sign-off's), against a limit of 0.9 ns, the industrial revision's.

=====================================  ========  ========
figure (slow corner, nominal RC)       run 005   this run
=====================================  ========  ========
pins over 0.9 ns                       18        0
worst test-enable slew (ns)            1.08      under 0.9
setup WNS at global route (ns)         0.516     0.464
hold WNS at global route, fast (ns)    0.097     0.099
gcell edges over adjusted capacity     0         0
router violations                      0         0
=====================================  ========  ========

Sign-off's slow corner, with 1.12 times the capacitance, read 35 pins over
0.9 ns on run 005. This layout has not been through sign-off.
