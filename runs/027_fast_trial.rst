Trial of the 160 MHz speed grade
================================

Release 1.2's RTL (the patched copy of ``eco/test_enable.patch``) was
synthesized with the constraints of the speed grade, 6.25 ns for ``clk`` and
12.5 ns for ``axil_clk``, and taken through the flow of the 143 MHz grade in
release 1.2's floorplan: the outline, pins and macro places read from release
1.2's commercial routed DEF by ``flow/floorplan_fixed.tcl``, with no other
change to any setting (commit 25909be, ``make fast-final fast-place``).

Synthesis gave 58,595 cells (57,654 logic, 931 buffers), 9,242 registers and
927,677 um2 of standard cells, against 57,909 cells and 921,484 um2 at 7.0 ns.
The flow reached GDS in 2 minutes 26 seconds with 4 threads (8 for detailed
routing).

Placed paths by class and unit
------------------------------

``make fast-path-classes`` after detailed placement, at the slow corner with
the constraints' 5% derate, ideal clocks and placement parasitics, took the
worst setup path of every endpoint within 2 ns of failing (2,911 endpoints)::

    class                  worst ns  failing     near
    clock gate enables        1.175        0        4
    SRAM read                 0.026        0      288
    SRAM write                0.378        0       12
    AXI4-Lite                 0.598        0      358
    ports                     1.999        0        1
    multiply                  0.255        0      413
    transpose                 0.754        0      540
    other                    -0.100       12     1295

    unit                   worst ns  failing     near
    u_bg_ram                  0.026        0       70
    u_cand_intake             0.243        0       82
    u_coef_bd_ram0/1          0.179        0       64
    u_coef_ord_ram0/1         0.031        0       64
    u_decision                0.481        0       44
    u_dequant                 0.255        0      195
    u_fwd_bd                 -0.051        3      162
    u_fwd_ord                 0.127        0      143
    u_inv_transform          -0.100        9      744
    u_level_out               0.185        0      239
    u_orig_ram                0.030        0       34
    u_pred_bd_ram             0.178        0       34
    u_pred_ord_ram            0.179        0       34
    u_quant                   0.337        0      211
    u_rd_bd, u_rd_ord         0.386        0      264
    u_recon                   0.265        0       40
    u_regs                    0.598        0      369
    (ports, skid buffers,     1.260        0      118
    source buffer)

(The SRAM rows of the unit table are the capture registers, which carry the
macro's instance name. Rows of two units are merged here; the report has one
row each.)

Causes, read from the paths:

* **other**: all 12 failing endpoints start at select registers, the inverse
  transform's ``beat_active`` and ``beat_count`` (9, into ``sum_even`` and
  ``sum_odd``) and the background-difference forward transform's
  ``column_count`` and ``column_parity`` (3, into ``column_even`` and
  ``column_odd``). Each drives the select of wide multiplexers over its array,
  unbuffered at this stage.
* **SRAM read**: the macro's clock-to-output (5.55 ns with derate on the worst
  pin) and the scan flop's setup (0.32 ns) leave nothing with ideal clocks;
  the capture registers sit next to the pins, so the wire is a few picoseconds.
  The clock tree's lead closes it.
* **multiply**: from the quantizer's ``q_level`` to the dequantizer's first
  stage (``product_high``), the partial product tree and the wire between the
  two units.
* **SRAM write**: ``u_level_out.out_valid`` to ``B_MEN`` of the prediction
  macros, the read enable of the reconstruction across the die, against up to
  0.97 ns of enable setup.
* **AXI4-Lite**: ``u_regs.axil_settings`` to the settings banks, the handover
  from the AXI clock to the core clock in one core period with 0.41 ns of
  uncertainty, through the bank's write select.
* **transpose**: the inverse transform's row sums into its 64 entries.
* **clock gate enables** and **ports**: the level output's position gate
  enable, and ``scan_out`` from the last flop of a chain; both far from
  failing.

After the tree and on global routes
-----------------------------------

::

    cts: slow corner, setup WNS 0.177 ns TNS 0.000 ns, hold WNS 0.245 ns TNS 0.000 ns
    cts: fast corner, setup WNS 2.076 ns TNS 0.000 ns, hold WNS 0.100 ns TNS 0.000 ns
    groute: 7 gcell edges over the adjusted capacity
    groute: slow corner, setup WNS 0.177 ns TNS 0.000 ns, hold WNS 0.263 ns TNS 0.000 ns
    route: 0 router violations, 0 antenna violations

The path classes after global routing: clock gate enables +0.692, SRAM read
+0.438, SRAM write +1.024, AXI4-Lite +0.635, ports +1.396, multiply +0.217,
transpose +0.746, other +0.177 ns (``u_fwd_bd.column_parity`` to
``column_even``), none failing. The SRAM leads after the tree were 0.420 to
0.450 ns at slow and 0.165 to 0.201 ns at fast, and hold repair added 416
cells (0.42% of the cell area).

The seven gcell edges over their adjusted capacity (each by one or two
tracks, all with free tracks left) lie at (878, 360) to (885, 374) um and
(1036, 288) to (1072, 374) um: the two corners of the opening between the
south macro pairs, level with the inner macros' top edge. Their nets are the
background-difference forward transform's entries and ``array_result``, the
gated clocks of its entries, and read data of ``u_orig_ram``. The layout
picture showed that transform spread down into the opening.

Sign-off of the trial
---------------------

``signoff run signoff/cappadocia_rdo_fast.toml --only slack,electrical``
passed both groups: setup +0.148 ns at slow (``u_fwd_bd.column_parity`` to
``column_even[33]``), hold +0.046 ns at fast (a scan path into
``u_coef_ord_ram1.b_read_data[30]``), shift setup +0.360 ns. So the trial
meets 6.25 ns as it stands, with less margin than release 1.2 (+0.478 ns at
7.0 ns), and the two findings above went into run 028.
