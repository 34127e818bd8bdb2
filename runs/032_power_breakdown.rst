Workload power breakdown of release 1.2
=======================================

The sign-off command gives one workload power figure for release 1.2's
commercial layout (79.98 mW, runs 024 and 025) with OpenSTA's four groups,
which say little about where a change would save power. ``make
power-breakdown`` (``flow/power.mk``) now reports the same workload by group,
by unit, by clock gate, by net and by SRAM port, at the typical corner. It ran
on release 1.2's routed commercial layout, whose DEF run 030 found byte for
byte run 025's::

    make power-breakdown POWER_NAME=metal POWER_DEF=$(realpath build/metal/metal.def)

The DEF is named by its real path so that make takes it as a file and does not
first rebuild the layout chain behind ``build/metal/metal.def``. Everything
went to ``build/power/metal``. From an empty folder the target took 6
minutes 48 seconds on 4 threads: 4.3 minutes to build the simulator, about
40 s for the extraction, 55 s for the two simulation runs side by side and
60 s for the report.

Method
------

- The netlist is written from the DEF by ``tests/scan/write_netlist.tcl``.
  The flops take the project's own model (``tests/power/power_scan_flop.sv``),
  because the kit's flop model never leaves reset in Verilator. The clock
  gates, the other cells and the SRAMs run on the kit's models, as in the
  bench build.
- Verilator runs the bench's workload (``+test=workload +seed=1
  +period_ns=7``, ``SAMPLES_PER_CYCLE`` 2) on that netlist with ``test_mode``,
  ``scan_en`` and ``scan_in`` at 0. The run passes the bench on the netlist
  (``BENCH PASS``, ``block_cycles`` 64.00). The SAIF covers the window from the
  end of reset (110.6 ns) to the end of the run (39,791.5 ns), 5,669 core
  cycles. Verilator's SAIF counts from time zero, so a second run stops at the
  end of reset and ``scripts/saif_window.py`` takes its counts off.
- OpenROAD (``scripts/report_power_breakdown.tcl``) reads the typical Liberty
  of the cells and the SRAM, the DEF, the project's own typical extraction
  (``scripts/extract_parasitics.tcl``, typ.spef), the functional SDC with
  propagated clocks and the SAIF.
- The register clock pins are split off by two more computations with the SDC
  clocks deleted, so that the tree takes the SAIF's activity: as annotated,
  and with every register clock pin at no toggles. The difference is the
  internal power at the clock pins. The first gave 80.040 mW against 80.038
  mW with the SDC clocks. The macros' clock pins stay in the SRAM group,
  because the kit's SRAM model puts the array energy of each access on them.
- A logic cell takes the unit of the register, macro or clock gate that its
  output reaches through the fewest cells, and a cell that reaches none takes
  the unit of the named cell that drives it. One cell without power is left
  unassigned.

The first SAIF failed the report's clock check::

    power: FAIL clock clk toggles 0.000 times a period at clkbuf_0_clk/A in the SAIF, expected 2

Verilator had flattened the ungated tree into the bench's ``clk``, and a value
set by the bench's clock process after a delay did not mark its trace group
active, so the SAIF saw one edge in 40 us. The run now uses its own loop
(``tests/power/power_main.cpp``), which marks every trace group active before
each dump, and the clock toggles 11,369 times in the run. OpenSTA would have
hidden the fault, because it gives the ungated tree the SDC clock's activity
whatever the SAIF says.

Of 247,398 pins, 244,576 take their activity from the SAIF and 2,014 (the
ungated tree) from the SDC clock, which the check above found equal to the
SAIF's. OpenSTA uses no activity at 808 pins: the 512 read data outputs of the
macros and the capture register and buffer inputs that they drive. Their nets
would add 0.013 mW of switching by hand count.

By group
--------

================================  ======  ======
group                             mW      share
================================  ======  ======
clock tree buffers and inverters  12.002  15.0%
clock gates                        0.756   0.9%
register clock pins, internal     20.010  25.0%
clock network                     32.768  40.9%
registers, rest of internal        8.050  10.1%
register outputs, switching        1.731   2.2%
combinational logic               13.457  16.8%
SRAM macros (estimate)            24.017  30.0%
leakage, all cells                 0.016   0.0%
total                             80.038  100%
================================  ======  ======

OpenSTA's own groups, against the last sign-off report in the build folder
(``build/signoff/eco/report.json``, the industrial revision, whose layout adds
8 cells and resizes 13 to this one and whose total is the commercial
79.98 mW to 0.01 mW). The commercial run's own group figures are no longer in
the build folder.

=============  ===========  ========
group          sign-off     this run
               (mW)         (mW)
=============  ===========  ========
clock          12.76        12.76
sequential     29.82        29.80
combinational  13.44        13.46
macro          23.97        24.02
internal       62.26        62.30
switching      17.71        17.72
leakage        0.016        0.016
total          79.98        80.04
=============  ===========  ========

The breakdown's total is 0.06 mW (0.07%) above sign-off's. Both run the same workload on
the final netlist without cell delays, so neither counts glitches. Its
typ.spef equals, line for line below its header, the typical SPEF that the
sign-off command left in ``build/signoff/metal/parasitics``, so the
parasitics are the same. Both annotate the pins nearly in full (sign-off
requires 95%). The difference is the window: sign-off's runs from time zero
(``workload_ns`` 39,791.5) and takes in the 110.6 ns of reset, in which the
clocks run but no access or data moves. Leaving it out raises the macros'
mean by about the window's 0.28% (23.97 to 24.02 mW) and leaves the clock
group as it was.

By unit
-------

=================  ======  =========  =====  =====  =====  =====  =====
unit               cells   registers  logic  gates  SRAM   total  share
                           (mW)       (mW)   (mW)   (mW)   (mW)
=================  ======  =========  =====  =====  =====  =====  =====
clock tree         1,962   -          12.00  -      -      12.00  15.0%
u_fwd_bd           7,919   4.65       2.87   0.20   -      7.73   9.7%
u_fwd_ord          7,493   4.59       2.73   0.20   -      7.53   9.4%
u_inv_transform    12,594  2.63       2.65   0.17   -      5.45   6.8%
u_bg_ram           466     0.41       0.09   -      3.46   3.97   5.0%
u_coef_ord_ram0    401     0.20       0.11   -      3.08   3.39   4.2%
u_coef_ord_ram1    306     0.22       0.01   -      3.08   3.30   4.1%
u_orig_ram         394     0.22       0.04   -      3.02   3.28   4.1%
u_pred_ord_ram     367     0.18       0.08   -      2.99   3.25   4.1%
u_quant            6,633   2.54       0.63   0.01   -      3.18   4.0%
u_cand_intake      1,583   2.59       0.55   0.02   -      3.16   3.9%
u_coef_bd_ram0     394     0.19       0.10   -      2.82   3.11   3.9%
u_pred_bd_ram      403     0.17       0.13   -      2.75   3.05   3.8%
u_coef_bd_ram1     314     0.19       0.01   -      2.82   3.02   3.8%
u_recon            2,370   2.69       0.16   0.00   -      2.85   3.6%
u_rd_bd            5,015   1.27       1.19   0.02   -      2.48   3.1%
u_rd_ord           4,932   1.26       1.15   0.02   -      2.43   3.0%
u_dequant          5,206   1.68       0.12   0.00   -      1.80   2.2%
u_cand_skid        551     0.77       0.25   0.02   -      1.04   1.3%
u_regs             3,772   0.86       0.03   0.01   -      0.90   1.1%
u_level_out        2,874   0.49       0.14   0.06   -      0.69   0.9%
u_coef_bd          112     0.44       0.13   -      -      0.58   0.7%
u_coef_ord         120     0.35       0.14   -      -      0.49   0.6%
u_decision         1,221   0.32       0.02   0.02   -      0.36   0.4%
u_src_skid         474     0.27       0.06   0.01   -      0.34   0.4%
u_rec_skid         233     0.25       0.02   0.01   -      0.28   0.4%
u_lvl_skid         229     0.25       0.02   0.01   -      0.27   0.3%
u_src_buffer       91      0.10       0.00   -      -      0.10   0.1%
others (3 units)   19      0.02       -      0.01   -      0.03   0.0%
unassigned         1       -          -      -      -      0.00   0.0%
=================  ======  =========  =====  =====  =====  =====  =====

The registers' column holds each unit's flip-flops with their clock pins, so
the clock network's 32.8 mW is shared between the clock tree row and the
units' registers.

Largest contributors
--------------------

**Clock gates open in most cycles.** Ten of the 264 gates are open in 90% of
the cycles or more. They drive 1,867 registers, which take 10.1 mW at their
clock pins and 12.0 mW in all. The winner path's gate leads by far::

    clock gate          clock open  registers  clock pins mW  registers mW
    u_win_gate.u_cell       100.0%       1572          8.540         9.618

Its enable is ``win_advance | ~core_rst_n``, and ``win_advance`` is
``level_room & rec_room``. The workload keeps ``lvl_ready`` and ``rec_ready``
high, so both rooms are always free and the 1,572 registers of the quantizer,
dequantizer, inverse transform, reconstruction and SRAM capture see every
edge, whether a block is in the winner path or not. The forward transforms'
output and result gates and the rate estimators' ``s3`` gates are open in
94.8% of the cycles: 84 blocks of 64 cycles fill 5,376 of the 5,669 cycles,
so these gates are open whenever a block is in flight. The output skid gates
of the level and reconstruction ports are open in every cycle for the same
reason as the winner gate. At the other end, 235 gates are open in 5% of the
cycles or less (the 192 transpose entry gates at 3.0%, one cycle in 32, and
the level FIFO's 17 entry gates at 2.7%), and
their 4,853 registers take 2.0 mW at the clock pins. The 1,156 registers
without a gate take 5.8 mW at theirs.

**Clock tree.** The tree has 1,962 buffers: 67 ``buf_1``, 254 ``buf_2``, 660
``buf_4``, 845 ``buf_8`` and 136 ``buf_16``. They take 12.0 mW, 5.36 mW of it
inside the buffers. The outputs of the tree and the gates switch 3.45 mW into
wire and 3.23 mW into the pins that they drive. The register clock pins add
20.0 mW, so the pins' internal power, not the wire, is the larger part of the
clock network. The largest tree nets are the upper levels (``clknet_2_0__f_clk``
366 fF, 0.075 mW).

**Signal nets.** Outside the clock network no net takes more than 0.017 mW.
The top of the list is the enable and write half select lines of the SRAMs,
which toggle in 95% of the cycles over 140 to 170 fF: the inverter chain to a
``MEN`` pin of ``u_pred_bd_ram`` and of ``u_bg_ram`` and the coefficient
store's ``write_low`` and ``write_high``. The forward transform's output
coefficients follow at 0.41 to 0.43 toggles a cycle. Switching of data is
spread over many nets and comes to 11.0 mW in all (combinational and register
outputs).

**SRAM ports.** Energy per access from the kit's typical Liberty (estimates,
as the model is the kit's typical one): 26.0 pJ a read and 33.4 pJ a write on
either port. Accesses per cycle, counted in the simulation at each port's
clock edge:

====================================================  =====  ======  =========
port                                                  reads  writes  mW (each)
====================================================  =====  ======  =========
coefficient and prediction macros, port A (6)         0      0.474   2.27
ordinary coefficient and prediction, port B (3)       0.152  0       0.57
bd coefficient and prediction, port B (3)             0.085  0       0.32
orig and bg, port B (2)                               0.474  0       1.76
orig, port A                                          0      0.237   1.13
bg, port A                                            0.133  0.237   1.63
all 16 ports                                                         22.52
====================================================  =====  ======  =========

The write ports of the coefficient and prediction macros take most: one
write every other cycle at 33.4 pJ. OpenSTA's SRAM group is 24.02 mW, of
which 23.08 mW sit on the clock pins and 0.94 mW on the address, data and
enable pins. Its clock pin figure is 0.56 mW above the count, because it
weighs each access condition by the product of the enable duties, as if
``MEN``, ``WEN`` and ``REN`` were independent, where the wrapper ties ``REN``
to ``~WEN``.

Placed layouts and failing cases
--------------------------------

``make power-breakdown-placed`` runs the same method on a placed DEF (default
``build/flow/place/place.def``) with wires estimated from placement. Before
the clock tree the clocks stay ideal and the register clock pins are not split
off. On the current flow's placement it gave 62.0 mW, of which 21.6 mW are
registers and 24.0 mW SRAM, with no tree power.

``make power-breakdown-fails`` stops the report on three activity files made
from this run's SAIF::

    power: FAIL read_saif: STA-0169
    power: FAIL the SAIF annotates 34.20% of the pins, under 99%
    power: FAIL clock clk toggles 0.000 times a period at clkbuf_0_clk/A in the SAIF, expected 2

(the SAIF cut off halfway, without the scopes of the unnamed logic cells, and
with the clock tree and every clock pin held still).

Not checked
-----------

- Glitch power, as in sign-off: the simulation has no cell delays.
- The SRAM figures rest on the kit's typical model and are estimates.
- The 808 pins at and behind the macros' read data have no activity in
  OpenSTA. The hand count of their nets' switching (0.013 mW) is not in the
  totals.
- The unit of a logic cell is a rule, not a fact of the RTL: logic shared by
  two units goes to the nearer one.
