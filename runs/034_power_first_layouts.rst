First layouts of release 1.4
============================

Release 1.4's RTL was laid out by the flow in release 1.2's outline, and
``make power-breakdown`` read each routed commercial layout with the
workload's activity (run 032's method). Three layouts decided something.

Layout 1 (commit 56f61c1, leaves aimed at 0.30 ns)
--------------------------------------------------

Every change of the specification's first plan: the winner path stages, the
intake and rate estimator stages, the transpose array isolation, the SRAM
capture registers, the AXI event counters and increments, the port slices and
the dequantizer's parameters. The flow took 2 minutes; global routing had 10
gcell edges over their adjusted capacity, each with free tracks, and +0.488 ns
of setup at slow. The breakdown read 62.51 mW (release 1.2: 80.04 mW).

The capture test on this layout failed::

    capture: 581 of 606 faults observed (303 clock gates), 263 patterns (256 random, 7 targeted)
    capture: unobserved u_bg_ram.u_b_data_gate.u_cell/GATE stuck-at-0 (no pattern with the SRAM read data unknown)
    capture: unobserved u_dequant.u_parameter_gate.u_cell/GATE stuck-at-1 (no pattern with the SRAM read data unknown)
    capture: unobserved u_regs.g_counter[0].u_counter_gate.u_cell/GATE stuck-at-1 (no pattern with the SRAM read data unknown)
    CAPTURE FAIL

Both faults of the nine SRAM capture gates were unobserved: in capture the
macros' read data is unknown, so a capture register that loads and one that
holds cannot be told apart. The six counter words and the dequantizer's
parameters opened exactly where the value would change, so a stuck-at-1
enable loads the value already held. Those gates were taken out (commit
2d1b8a0, about 1.8 mW by the per-flop figures). The sign-off mutant run on
this RTL (its ``mutants`` check passed) had listed a counter gate's enable as
a survivor for the same reason.

Layout 2 (commit 2d1b8a0, 0.30 ns)
----------------------------------

The capture test observed 574 of 574 faults (287 clock gates, 261 patterns,
5 of them found by the search), and the breakdown read 65.56 mW. Sign-off's
``clocks`` check then failed on the slower tree edges::

    slew/func/typ_1p20V_25C: 201.86 ps (at most 150), u_pred_bd_ram.b_read_data[12]$_DFF_P_/CLK; 692 of 9258 pins over

Run 033 had judged the aim by power and setup alone. Sign-off's slew at the
register clock pins is read at the typical corner, where 0.30 ns at slow
gives about 0.2 ns, so the aim became 0.18 ns.

Layout 3 (0.18 ns)
------------------

The tree has 2,140 cells (1,962 in release 1.2), 197 ps of skew and at most
178 ps of slew at a register at slow. Hold repair added 504 cells, 0.51% of
the cell area. Global routing had 2 gcell edges over their adjusted capacity
and +0.311 ns. The industrial ECO added 10 cells and resized 3 (0.02%) and
moved none, and the speed grade's ECO stage found nothing to repair.
Sign-off's slack, electrical, clocks, corners and parasitics checks passed on
all three levels:

==================  ===========  ==========  ===========
level               setup slow   hold fast   clocks
==================  ===========  ==========  ===========
``cappadocia_rdo``      +0.193 ns   +0.042 ns   pass
``_eco``                +0.193 ns   +0.053 ns   pass
``_fast``               +0.225 ns   +0.026 ns   pass
==================  ===========  ==========  ===========

The commercial setup slack is below release 1.2's +0.478 ns and the speed
grade's hold is below its +0.071 ns, both still met.

Breakdown before and after
--------------------------

==============================  ============  ============  =========
group (mW)                      release 1.2   layout 3      change
==============================  ============  ============  =========
clock tree buffers, inverters   12.00          8.01         -3.99
clock gates                      0.76          0.84         +0.08
register clock pins             20.01         12.95         -7.06
registers, rest of internal      8.05          4.76         -3.29
register outputs                 1.73          1.61         -0.12
combinational logic             13.46         13.66         +0.20
SRAM macros                     24.02         24.02          0.00
leakage                          0.02          0.02          0.00
total                           80.04         65.84        -14.20
==============================  ============  ============  =========

==================  ============  ============
unit (mW)           release 1.2   layout 3
==================  ============  ============
clock tree          12.00          8.01
u_fwd_bd             7.73          5.85
u_fwd_ord            7.53          5.63
u_inv_transform      5.45          4.23
u_cand_intake        3.16          2.31
u_quant              3.18          1.62
u_recon              2.85          1.64
u_dequant            1.80          0.73
u_rd_bd / u_rd_ord   2.48 / 2.43   2.52 / 2.39
==================  ============  ============

The register clock pins fell most, with the winner path's gate no longer in
front of every stage, and the clock tree followed, since the leaves below the
new gates toggle only with them. The D-pin part of the registers fell with
the transpose isolation, and the registers of the two forward transforms take
3.7 mW less. The rate estimators gained nothing: their stages are loaded in 95% of the cycles. The
SRAMs are as before.

Sign-off's power check, which these figures track to 0.07% on release 1.2,
gives the level's figure in the record run.
