Record run of release 1.5 with the locked testbench
===================================================

A clean clone of commit 6e98fb6 built, from an empty build folder, the
commercial revision from synthesis to GDS, the industrial ECO on it and the
speed grade. The first ``make signoff`` asked for ``--release`` and
``--record`` in one run, which the sign-off command refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That make was stopped in the proofs. ``make signoff SIGNOFF_FLAGS=--record``
then ran in the same build. It rebuilt nothing before the sign-off runs,
since every stage's inputs were unchanged.

==================  ==================  ==================  ==================
figure              ``cappadocia_rdo``  ``_eco``            ``_fast``
==================  ==================  ==================  ==================
verdict             SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
checks passed       29                  30                  30
power               65.32 mW            65.32 mW            74.11 mW (160 MHz)
setup, functional   +0.270 ns           +0.270 ns           +0.194 ns
setup, shift        +1.408 ns           +1.408 ns           +1.171 ns
hold at fast        +0.059 ns (40 ps)   +0.039 ns (60 ps)   +0.057 ns (40 ps)
max transition      1.124 ns            0.853 ns            0.999 ns
IR drop             0.07%               0.07%               0.06%
==================  ==================  ==================  ==================

::

    PASS  bench        16 of 16 items passed, 104 s
    PASS  coverage     5 of 5 items passed, 232 s
    PASS  gatesim      24 of 24 items passed, 1405 s
    PASS  mutants      2 of 2 items passed, 2148 s
    SIGNOFF PASS cappadocia_rdo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures written to ``runs/signoff.csv`` equal those of run 042 in every
digit, so the file is unchanged. The industrial ECO again added 7 cells,
resized 4 and moved none.

The mutant draw on release 1.5's RTL left four survivors, the same four as
release 1.4's draw:

::

    survivor 0 (all): rtl/rdo_coef_store.sv:67: u_coef_ord.col_half stuck at 1 in 'col_valid & col_half'
    survivor 6 (all): rtl/rdo_axil_regs.sv:479: '~(apply_pending & other_busy)' stuck at 1 in 'bank_valid & ~(apply_pending & other_busy)'
    survivor 98 (control): rtl/rdo_dequant.sv:66: u_dequant.product_first inverted
    survivor 104 (control): rtl/rdo_axil_regs.sv:346: '~axil_rst_n' stuck at 0 in 'read_accept | ~axil_rst_n'

``make formal`` proves the first three unable to change a port outcome
(``formal/README.rst``: bank term, coefficient half select, dequantizer's
first-word flag), and the four-state reset check catches the fourth
(``make xcheck-read-data-gate-fails``). Both passed in this run and in the
release run (run 044).

Own checks: the proofs and their failing cases, the four-state reset check,
the port tests and their failing cases, scan shift and the SRAM lead report
ran and passed. The make was then stopped in the capture test, since memory
had run low with the release run's sign-off beside it. The release run
(run 044) runs every own check.

Timing of this run is not a guide: the sign-off runs shared the machine with
CI and with the release run's flow, which was paused for 13 minutes while
the speed grade's sign-off finished.

Locked testbench without the ready gates
----------------------------------------

The locked testbench was built in Verilator at 2 samples per cycle on a copy
of the RTL with ``tests/cases/ready_loaded_before_reset.patch``, the port
tests' failing case, in which each ready output is a register loaded at the
edge before the synchronized reset acts. This was done by hand, outside the
build. core_reset, resets, axil and protocol fail, each only on::

    BENCH ERROR cycle 230: src_ready or cand_ready high in a cycle that ends at or after the edge where the core takes the reset

(16 errors in all; core_reset, resets and axil stop at their fifth). The
other eight runs pass. The testbench's check that no AXI ready is high at
the AXI domain's reset edge fired in none of the twelve runs, axil_reset
included, so on this draw of seeds the testbench guards the stream readies'
gates and not the AXI readies' gates. The port test ``reset_edge`` fails on
the same copy with AXI requests never answered (``make ports-tests-fails``).
