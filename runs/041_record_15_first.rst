First record runs of release 1.5
================================

Release 1.5 mends two port defects: the dequantizer's scale and shift by QP
(DR-89) and the readies at the edge at which a reset acts (DR-90). Each level
was laid out anew from the mended RTL with the flow unchanged, and ``make
signoff SIGNOFF_FLAGS=--record`` ran from clean clones, twice.

The locked testbench
--------------------

Before any layout, sign-off's bench on the mended RTL failed four of its
twelve runs, all on the same error:

::

    fail run/test=core_reset,seed=6: BENCH FAIL test=core_reset seed=6 errors=5,
      after: BENCH ERROR cycle 230: src_ready disagrees with the port register's fill

The bench's port mirror expects ``src_ready`` and ``cand_ready`` to follow
the port register's fill in the cycle that ends at ``R``, the edge at which
the core takes the reset, and its resets run expects ``src_ready`` to fall
three or four edges after ``rst_n``. The mend holds them low from the second
edge, so that no beat is taken at ``R``. With the dequantizer mended and the
readies as before, all twelve runs pass. The two cannot both hold, and the
bench is locked, so the four runs stand open in ``signoff/pending``, and with
them sign-off's gate-level runs of the same tests, coverage and mutants,
which need every run to pass. ``make bench-reset-edge`` runs the four in a
copy of the bench whose mirrors stop one edge earlier: core_reset, axil and
protocol pass, and resets reaches its end with the edge count as its only
error.

First attempt, commit 4d8e10e
-----------------------------

The ready gates first took the bypassed reset, ``core_rst_n``. Two checks
failed on that, on the commercial layout:

- ``crossings``: ``rst_n reaches u_bg_ram.u_macro.A_ADDR[0], which is no
  flip-flop ... and 1400 more``. Synthesis builds the bypass mux with a
  consensus term (``stage2 & rst_n``), so the raw pin passes it in function
  mode too, and the gate carried it on to SRAM pins and ports.
- ``sdc``: in shift mode the pin reached the ready ports through the bypass,
  and a bound of 40 ns on those port paths exceeded the locked limit of 7.

The gates now take the synchronizer's last stage ahead of the bypass (commit
8008b64); ``crossings``, ``sdc``, ``exceptions`` and ``slack`` then passed on
the working layout. The second attempt, on commit 4d8e10e, gave:

===================  ==================  ==================  ==================
figure               ``cappadocia_rdo``  ``_eco``            ``_fast``
===================  ==================  ==================  ==================
verdict              SIGNOFF OPEN        SIGNOFF FAIL        not finished
failed                                   frozen
power                65.32 mW            65.32 mW
setup, functional    +0.270 ns           +0.270 ns
hold at fast         +0.059 ns (40 ps)   +0.039 ns (60 ps)
===================  ==================  ==================  ==================

``frozen`` failed on two cells of the commercial layout that the industrial
ECO had resized for transition and the placer then moved to legalize:

::

    fail placement: 2 changes: fanout22713 (was 1609.44 1164.24 MX, is 1609.92 1164.24 MX),
      rebuffer18975 (was 444.0 472.5 R0, is 444.0 468.72 MX)

Locking them at their origin did not hold, since the placer moved the locked
inverter too. The ECO now gives such a cell its old size and place back and
lets the repair buffer its net instead, and takes only sizes that fit in place
for setup (commit c687cf1). On the working layout it then added 7 cells,
resized 4 and moved none, and ``frozen``, ``slack`` and ``electrical`` passed.

The speed grade's sign-off of this attempt was stopped in its DRC and LVS
steps, together with the own checks, once the ECO had changed; its other
checks had passed. Nothing of this attempt is recorded: run 042 records
release 1.5.
