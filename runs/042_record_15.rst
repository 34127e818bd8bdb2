Record runs of release 1.5
==========================

A clean clone of commit c687cf1 ran ``make signoff SIGNOFF_FLAGS=--record``
on this machine's 15 cores, from an empty build folder: synthesis and the
flow to GDS for the commercial revision, the industrial ECO on it, the speed
grade, the three sign-off runs, the proofs and every own check. ``make``
exited 0 after 7,346 s.

==================  ==================  ==================  ==================
figure              ``cappadocia_rdo``  ``_eco``            ``_fast``
==================  ==================  ==================  ==================
verdict             SIGNOFF OPEN        SIGNOFF OPEN        SIGNOFF OPEN
checks passed       25                  26                  26
open                bench, gatesim,     bench, gatesim,     bench, gatesim,
                    coverage, mutants   coverage, mutants   coverage, mutants
power               65.32 mW            65.32 mW            74.11 mW (160 MHz)
setup, functional   +0.270 ns           +0.270 ns           +0.194 ns
setup, shift        +1.408 ns           +1.408 ns           +1.171 ns
hold at fast        +0.059 ns (40 ps)   +0.039 ns (60 ps)   +0.057 ns (40 ps)
IR drop             0.07%               0.07%               0.06%
==================  ==================  ==================  ==================

Every failure of the three runs stands under a row of ``signoff/pending``:
the four runs of the locked testbench that expect the readies to follow the
port register's fill at the reset edge (run 041), the same four on the
synthesized and the routed netlists, and coverage and mutants, which stop on
them:

::

    OPEN  bench        12 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      16 of 24 items passed
    SIGNOFF OPEN cappadocia_rdo (not signed off): 25 passed; open: bench, coverage,
      mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

The industrial ECO added 7 cells and resized 4 (0.02%) and moved none;
``frozen`` passed. The speed grade's ECO found nothing to repair. The setup
slack of both 143 MHz revisions, +0.270 ns against +0.380 ns in release 1.4,
is on a path from the ordinary forward transform's column counter to its odd
column register, which the mends do not touch.

Own checks
----------

- The proofs and their failing cases, the unit proofs against release 1.2
  with the repair patch, and the four-state reset check.
- The port tests at both sample rates in both simulators: 864 of 864
  reconstruction beats and 1,836 of 1,836 level beats as the decoder at nine
  QPs, and 168 reset trials with 224 AXI requests, all answered, and no beat
  or request taken at the reset edge. Their failing cases fail.
- The testbench's four listed runs to their end (``bench-reset-edge``).
- The lockstep and X-injection lockstep runs against release 1.2 with the
  repair patch: 24 runs and 1,440,000 cycles each, no difference.
- ``make lef-check``: the commercial LEF equals release 1.2's table, 342 pins
  and 12 obstructions; ``make fast-lef`` passes.
- Scan shift through the 8 chains and the capture test (574 of 574 enable
  faults) on all three layouts; the test enable timing on both revisions.
- Layout checks: hold cells 0.56% (0.37% in the speed grade), utilization
  less keep-out 52.72% (53.32%), pin sides, keep-out and TopMetal2.
- The SRAM clock lead, 0.29 to 0.63 ns at slow and 0.09 to 0.26 ns at fast.
- The workload power of both revisions by group:

================================  ===========  ===========
group (mW)                        release 1.4  release 1.5
================================  ===========  ===========
clock tree buffers, inverters      7.88         7.58
clock gates                        0.84         0.85
register clock pins               13.02        13.03
registers, rest of internal        5.01         5.01
register outputs                   1.64         1.68
combinational logic               13.42        13.20
SRAM macros                       24.02        24.02
leakage                            0.02         0.02
total                             65.83        65.38
================================  ===========  ===========

Views
-----

``make handoff handoff-check handoff-check-fails`` on the same layouts, in the
clone's build, gave 61 of 63 items on each of the three revisions, and every
bad input failed. The misses are Liberty arcs more pessimistic than
OpenROAD's timing by more than the check's 5 ps:

::

    FAIL timing slow src_valid hold fall Liberty 0.65328 ns, own 0.64634 ns, +6.9 ps
    FAIL timing slow src_valid hold rise Liberty 0.68776 ns, own 0.68103 ns, +6.7 ps
    (the industrial revision the same within 0.1 ps)
    FAIL timing slow s_axil_awaddr[3] setup fall Liberty 2.60637 ns, own 2.60084 ns, +5.5 ps
    FAIL timing typ s_axil_awaddr[3] setup fall Liberty 1.56829 ns, own 1.56237 ns, +5.9 ps
    (the speed grade)

The layout pictures in ``doc/`` were drawn from this run's routed DEFs.

Not run: the kit's extra DRC rule sets, and a ``--release`` run, which fails
on open rows.
