Metal-only ECO and record of release 1.2
========================================

The commercial layout of release 1.1 was changed by ``eco/metal.tcl`` so that
the clock gates' test enable comes from ``scan_en`` alone, the industrial ECO
was run again on the result, and ``make signoff SIGNOFF_FLAGS=--record``
signed off the three levels and recorded their figures.

The change
----------

The script traced the test enable pins of the 264 clock gates back through 80
buffers and inverters to one OR cell, and moved its ``test_mode`` pin onto the
net of its ``scan_en`` pin::

    metal: 264 clock gates take their test enable from _052612_ (sg13g2_or2_1)
    metal: _052612_/B moved from test_mode to scan_en_tree_0_1290, beside A
    metal: 68924 other routed nets held
    metal: 0 router violations, 0 antenna violations

The first trial destroyed the two nets' wires and routed them with nothing
else named. The router then also moved wires of two neighbouring nets,
``_012127_`` and ``net14048``, where the new ``test_mode`` route ran past them
(a Via2 moved by 0.96 um). Marking every other net as not to be touched left
the same four nets changed. Naming every other routed net as a first net,
which the router routes first and moves last, left only the two changed nets
rerouted, and that is what the stage does. The stage runs in seconds.

The mask comparison (``make mask-diff``) found every layer below Metal1, Cont
included, the same, and these layers changed: Metal1, Metal2, Via2, Metal3,
Via3, Metal4, Via4 and Metal5. No component was added, removed or changed of
538,356, and 2 of 69,168 nets were rerouted.

Sign-off
--------

Each level passed with ``--record``::

    SIGNOFF PASS cappadocia_rdo_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cappadocia_rdo_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cappadocia_rdo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two release 1.2 runs took 17 and 18 minutes side by side, and release
1.1's 19 minutes after them. ``frozen`` passed on the metal-only layout with
``base_layers`` kept, 0 cells added, removed, resized or moved and 2 nets
rerouted. ``equiv`` and ``rtl`` passed against the patched RTL, with
``scan_en`` held at 0 and ``test_mode`` free.

==========================  ==============  ==============  ==============
figure                      release 1.1     release 1.2     release 1.2
                            commercial      commercial      industrial
==========================  ==============  ==============  ==============
setup, slow, functional     +0.478 ns       +0.478 ns       +0.478 ns
hold, fast                  +0.050 ns       +0.050 ns       +0.029 ns
timed endpoints             47,730          47,994          47,994
power                       80.0 mW         80.0 mW         80.0 mW
synthesis cells             58,090          57,909          57,909
==========================  ==============  ==============  ==============

The 264 more timed endpoints are the gates' test enables, which the shift
constraints now time from ``scan_en``. Their worst slack is 19.06 ns for setup
at the slow corner and 0.721 ns for hold at the fast one on the commercial
layout (``make test-enable``); on release 1.1 none of them was timed, and the
report fails there. Their worst transition, 1.038 ns at the slow corner, is the
same net as release 1.1's worst transition. The synthesis of the patched RTL,
which the equivalence checks compare against, has 181 fewer cells than release
1.1's; the layout keeps release 1.1's cells.

The industrial ECO on the metal-only layout added the same 8 cells and resized
the same 13 as on release 1.1, and moved the same 5 to legalize, so its
``[frozen] except`` list stands. Its worst transition at the fast corner came
out 0.321 ns against 0.315 ns; every other figure in the record is unchanged.

Own checks
----------

``make metal-equiv`` proved the metal-only netlist equal to release 1.1's with
``test_mode`` and ``scan_en`` at 0 in 2 seconds; with ``test_mode`` at 1
(``make metal-equiv-fails``) the checker found the 264 gates' inputs different
and named the OR cell. The capture test (``make capture-test``) observed 528
of 528 enable faults on each release 1.2 revision, 521 with the 256 random
patterns and the last 7 with searched ones, in 65 and 77 seconds, and 0 of 528
on release 1.1. The record run's own checks stopped at the capture test, which
was not yet merged; ``make release-12-checks`` then passed every check and its
failing cases, and ``make eco-record`` regenerated ``doc/eco_record.rst``.
