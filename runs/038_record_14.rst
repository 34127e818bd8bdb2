Record runs of release 1.4
==========================

Sign-off with ``--record`` on release 1.4's three layouts at commit 1fd44bc
(pins from release 1.2's table, the industrial ECO of run 037), one level at a
time or two side by side on this machine's 48 GB. A first attempt with all
three side by side lost the speed grade's run to the kernel's memory limit in
its DRC step; that run was started again alone. An earlier record run (run
036, commit 4db32be) had passed all three levels on layouts whose pins the
netlist had moved, which ``make lef-check`` then failed; the floorplan now
places every pin from release 1.2's table (commit 43de0e0), and run 036's
figures are superseded.

==================  ==================  ==================  ==================
figure              ``cappadocia_rdo``  ``_eco``            ``_fast``
==================  ==================  ==================  ==================
verdict             SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
power               65.77 mW            65.77 mW            74.07 mW (160 MHz)
setup, functional   +0.380 ns           +0.384 ns           +0.322 ns
setup, shift        +1.356 ns           +1.555 ns           +0.614 ns
hold at fast        +0.074 ns (40 ps)   +0.042 ns (60 ps)   +0.056 ns (40 ps)
IR drop             0.06%               0.06%               0.09%
==================  ==================  ==================  ==================

The industrial ECO added 12 cells and resized 10 (0.03%), moved none, and lost
no setup at the picosecond on any group. ``make lef-check`` found the
commercial LEF equal to release 1.2's table, 342 pins and 12 obstructions.

Breakdown before and after
--------------------------

``make power-breakdown`` on release 1.2's commercial layout (run 032) and on
release 1.4's (this run); sign-off read 79.98 and 65.77 mW.

==============================  ============  ============  =========
group (mW)                      release 1.2   release 1.4   change
==============================  ============  ============  =========
clock tree buffers, inverters   12.00          7.88         -4.12
clock gates                      0.76          0.84         +0.08
register clock pins             20.01         13.02         -6.99
registers, rest of internal      8.05          5.01         -3.04
register outputs                 1.73          1.64         -0.09
combinational logic             13.46         13.42         -0.04
SRAM macros                     24.02         24.02          0.00
leakage                          0.02          0.02          0.00
total                           80.04         65.83        -14.21
==============================  ============  ============  =========

==================  ============  ============
unit (mW)           release 1.2   release 1.4
==================  ============  ============
u_fwd_bd             7.73          5.88
u_fwd_ord            7.53          5.66
u_inv_transform      5.45          4.33
u_quant              3.18          1.61
u_recon              2.85          1.65
u_cand_intake        3.16          2.26
u_dequant            1.80          0.73
u_rd_bd              2.48          2.52
u_rd_ord             2.43          2.42
u_regs               0.90          0.81
SRAM units (8)      26.37         26.29
==================  ============  ============

The clock tree row holds the tree's own cells; the registers of each unit
carry their clock pins. The release run of release 1.4, which rebuilds these
layouts from a clean checkout, has not been run.
