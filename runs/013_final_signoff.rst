Final sign-off at the landing commit
====================================

``make signoff SIGNOFF_THREADS=12`` from a clean clone of commit 775b593,
without ``--record``, rebuilt every stage (the final DEF again byte for byte
that of runs 010 and 011) and compared the figures with those that run 011
recorded::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cappadocia_rdo: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed as in run 011 (scan shift, reset X check, hold cells
0.27%, utilization 52.14%, pins, keep-out and TopMetal2, ECO budget 11 of
1,605, each failing case failing), and ``make`` exited 0 after 33 minutes.
Commits after 775b593 change records and documents only.
