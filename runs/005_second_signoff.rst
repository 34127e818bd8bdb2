Second sign-off run
===================

The second full sign-off ran on the layout of commit 8fb2ab7 with the fixes
of run 004 (tap names, port buffers, repair with ``-case_ports`` and a 10%
slew margin), through ``make signoff``, output in ``build/signoff/full``.
The run was stopped after 85 minutes, so it left no ``report.json``. By then
every check but DRC had ended, and all but the two below passed, among them
``equiv``, ``gatesim``, ``parasitics``, ``electrical``, ``slack``, ``clocks``,
``power``, ``ir``, ``routing`` and ``lvs``. Of the DRC rule sets, the main
ones (front end, back end, wells) and four of the six extra ones had ended
with no marker, and two extra ones were still running on one thread each::

    FAIL  structure    unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input":
                       cand_data[70], cand_data[71], s_axil_wdata[16], s_axil_wdata[17], ...
    FAIL  rtl          registers: 212 of 10402 registers' next states differ from the RTL:
                       u_rd_bd.distortion[10], ...
                       note: 16 registers of the final netlist have no partner:
                       u_rd_bd.s2_square_high[0][22], u_rd_bd.s2_square_high[0][23], ...

Both come from the RTL. ``rdo_rd_estimate`` declared ``s2_square_high`` as
``[23:2]``. Synthesis keeps the declared bit numbers (2 to 23) and the check
numbers the RTL's bits from 0, so each bit was paired with the one two places
off, the top two had no partner, and ``distortion`` differed behind them. The
equivalence check, which compares whole designs, passed. Commit 66b846a
numbers the bits from zero and lists the unread inputs.

The SRAM clock lead was measured on the run's own DEF and parasitics with
``scripts/check_sram_lead.tcl``. It holds at slow and misses at fast:

================  ===============  ===============
macro             slow (ns)        fast (ns)
================  ===============  ===============
u_orig_ram        0.440            0.194
u_bg_ram          0.454            0.206
u_coef_bd_ram0    0.452            0.204
u_coef_bd_ram1    0.464            0.227
u_coef_ord_ram0   0.432            0.186
u_coef_ord_ram1   0.443            0.190
u_pred_ord_ram    0.341            0.129
u_pred_bd_ram     0.338            0.131
================  ===============  ===============

The lead is the delay of the tree's lower levels less that of the SRAM's own
branch, and both are cell delay, which falls by 2.2 to 2.6 times from slow to
fast. A lead of 0.3 ns at fast would be 0.7 ns at slow, so no tap meets 0.3 to
0.5 ns at both corners.

==========================================  ==========  ==========
figure (sign-off, extracted, func)          slow        fast
==========================================  ==========  ==========
setup WNS (ns)                              0.469       2.396
setup TNS (ns)                              0           0
hold WNS (ns)                               0.238       0.042
hold endpoints under 20 ps                  0           0
pins over 0.9 ns (industrial limit)         35
==========================================  ==========  ==========

Over the whole layout:

* hold cells: 333, 4,766 um2, 0.36% of 1,315,445 um2 of cells;
* static IR drop: 0.06% on VDD and 0.08% on VSS;
* router violations: 0, and no marker in the seven DRC rule sets that ended;
* LVS: pass.

The worst hold at fast (0.042 ns) is the AXI-to-core crossing into
``u_regs.toggle_sample``, which carries the 0.24 ns hold uncertainty between
the two clocks. The pins over 0.9 ns are the clock-gate test enables of run
006. The IR drop is fed over all 30 TopMetal1 pin shapes of each net.
