Area by unit against the arithmetic
===================================

The block is to lose standard-cell area with no change of function, ports,
timing targets or testbench. Before any RTL change, each unit's
synthesized area at ``SAMPLES_PER_CYCLE = 2`` was set beside a bottom-up estimate from
the arithmetic of the specification, and the netlist and the RTL were searched for
the cause of every gap above about 10%. The synthesized figures are the trial
synthesis of release 1.0 (commit dccd655), made as in run 009. The flat run
gives 1,072,201 um2 of standard cells, 66,597 logic cells and 10,580
registers. The run by unit keeps the modules apart and comes out 0.24% larger::

    unit                 inst   cells  flops    area um2
    rdo_inv_transform       1   16129   2542      258764
    rdo_level_out           1    3631    608       60731
    the rest               16    2242    724       53616
    total                       66597  10580     1074801

Cells were assigned to registers by walking each register's input cone in the
flat netlist back to other registers, macros and clock gates.

Estimate
--------

The estimate counts what the arithmetic needs at the widths that its value
ranges need: register bits for the data each stage must hold, adder bits,
multiplexer inputs, table lookups and clock gates. Each is priced from the
slow Liberty of the kit.

* A flip-flop (``sg13g2_dfrbpq_1``) costs 49.0 um2.
* An adder bit costs 45.4 um2, two XNOR2 for the sum and an O21AI with a
  NAND2 for the carry, which are the cells the netlist builds its adders
  from. A subtractor bit and a partial-product bit of a multiplier count as
  one adder bit, a comparator bit as half.
* A 2:1 multiplexer bit costs 18.1 um2, as the kit's MUX2 and the A21O with
  NOR2B or O21AI with NAND2 pairs that the netlist uses as hold multiplexers
  (16 to 22 um2). A wider multiplexer with decoded selects counts half of
  this for each input and bit. A shifter by up to 2^k - 1 places counts k
  stages of 2:1, and a table output bit one 9.1 um2 gate per address bit.
* A clock gate (``sg13g2_slgcp_1``) costs 30.8 um2, one for each group of
  register bits that load together. The estimate holds no register with a
  multiplexer.

Buffers are not estimated. They come to 24,331 um2 (2.3%) in the flat
netlist and are named below where they matter.

============================  =========  =========  ======  ======  =====  =========
unit                          registers  registers  adder   mux     clock  estimate
                              estimate   netlist    bits    inputs  gates  um2
============================  =========  =========  ======  ======  =====  =========
rdo_fwd_transform x2              2,812      2,840   1,224   5,636    142    248,778
rdo_rd_estimate x2                  592        628   2,084   1,940      8    141,375
rdo_cand_intake                     368        368     236     156      5     30,302
rdo_coef_store x2                    84         84       0       0      0      4,115
rdo_quant                           430        588   1,216     984      2     85,210
rdo_dequant                         289        285   1,024     858      1     68,420
rdo_inv_transform                 1,518      2,542   1,152   5,256     16    174,787
rdo_recon                           857        857     214     606      2     57,250
rdo_decision                        262        262      61     586      8     21,164
rdo_level_out                       506        608      54   1,772     19     43,896
rdo_axil_regs                       794        794     104   1,996     10     62,028
the rest                            724        724      21     434      9     40,635
total                             9,236     10,580   7,390  20,224    222    977,960
============================  =========  =========  ======  ======  =====  =========

The inverse transform is counted with one 64-entry array of 19-bit entries,
because each horizontal result can take the place of an input once its row
has been read. The ordinary forward transform is counted at 15 bits, since
its row and column outputs stay within 16,320. The level FIFO is counted at
two 13-bit levels an entry, and the quantizer with one sign bit a lane for its
rounding term.

Result
------

============================  =========  =========  ========  ======  ==========================================
unit                          estimate   synthesis  gap       gap     cause
                              um2        um2        um2       %
============================  =========  =========  ========  ======  ==========================================
rdo_fwd_transform x2            248,778    248,023      -755    -0.3  none
rdo_rd_estimate x2              141,375    124,530   -16,845   -11.9  squares and weights by constant below
rdo_cand_intake                  30,302     27,281    -3,021   -10.0  narrow adders below 45 um2 a bit
rdo_coef_store x2                 4,115      4,151       +36    +0.9  none
rdo_quant                        85,210     86,521    +1,311    +1.5  none (158 extra register bits offset)
rdo_dequant                      68,420     61,643    -6,777    -9.9  shift and clip below
rdo_inv_transform               174,787    258,764   +83,977   +48.0  gather array, hold multiplexers, buffers
rdo_recon                        57,250     64,539    +7,289   +12.7  hold multiplexers of the update buffer
rdo_decision                     21,164     24,415    +3,251   +15.4  hold multiplexers
rdo_level_out                    43,896     60,731   +16,835   +38.4  32-bit FIFO entries, hold multiplexers
rdo_axil_regs                    62,028     60,585    -1,443    -2.3  none
the rest                         40,635     53,616   +12,981   +31.9  hold multiplexers of the port slices
total                           977,960  1,074,801   +96,841    +9.9
============================  =========  =========  ========  ======  ==========================================

Causes
------

**Inverse transform (+83,977 um2).** The RTL holds the 16 dequantized words
in a gather array of 1,024 bits (50,165 um2) and writes the horizontal
results into a second array of 1,216 bits, so 1,024 register bits are over
the estimate. Both arrays load through hold multiplexers, whose loops come to
38,300 um2 on their 2,240 bits (47,015 um2 went with the enable buffering when
they were gated, below). The unit also carries 8,070 um2 of buffers, mostly on
the write enables of the arrays. The rest of its logic, mostly the four
weighted sums with their array reads and operand selects (79,900 um2), comes
in 12,600 um2 under the estimate.

**Level output (+16,835 um2).** The FIFO holds 17 entries of 32 bits, where
two levels of 13 bits (*Quantizer* in the Cappadocia-RDO specification) need
26. The 102 extra flip-flops cost 9,800 um2 with their write, hold and read
cells (4,997 um2 of flip-flops). The hold multiplexers of the other 501
load-enable bits come to 8,900 um2 and buffers to 3,200 um2. The rest of the
unit is about 5,000 um2 under the estimate.

**The rest (+12,981 um2).** The four port slices hold 404 data bits with
load enables, whose hold loops, with those of the source buffer, come to
7,300 um2. Buffers in the SRAM wrappers, the slices and the top add
5,000 um2, and the top-level inverters of the run by unit 1,100 um2.

**Reconstruction (+7,289 um2) and decision (+3,251 um2).** Both hold every
register they need, and their gaps are hold multiplexers. The 512-bit update
buffer of the reconstruction shifts under a load enable (8,600 um2 of hold
loops, 8,800 um2 for the unit), and the decision's candidate queue, best
costs and winner registers have 233 load-enable bits (4,200 um2).

**Rate and distortion estimators (-16,845 um2).** These come in under the
estimate because synthesis shares partial products. The squares of the
coefficients take 4,300 um2 per estimator against 7,100 um2 estimated, and
the weighting by one of six constant weights with the selection of the
distortion constant takes 13,600 um2 against 22,100 um2. Their 386
load-enable bits put 7,100 um2 of hold loops and the buffers 2,400 um2
back.

**Intake (-3,021 um2) and dequantizer (-6,777 um2).** The residual and SAD
adders of 8 to 14 bits come to about 35 um2 a bit (the row pair adders of the
forward transforms measure 33 um2 a result bit). The dequantizer's shift and
clip come in 3,600 um2 under the estimate. Both are at the 10% line.

**Quantizer (+1,311 um2).** There is no gap, but 158 register bits are over
the estimate. The rounding term is held once per block in 50 bits and again
per lane in 100 bits, where the lane's sign bit would do, and each lane's
16-bit level holds three copies of the sign. The multipliers (41,200 um2 for
1,024 partial-product bits) come in 5,200 um2 below the estimate.

Load enables
------------

The kit has no enable flip-flop, so each of the 4,702 register bits with a
load enable gets a hold multiplexer. The cells on the loop from each of these
flip-flops back to its own input come to 81,900 um2 (17.4 um2 a bit), before
the buffering of the enables:

============================  ======  ==========
unit                          bits    hold loops
                                      um2
============================  ======  ==========
rdo_inv_transform              2,266      38,784
rdo_level_out                    603      10,667
rdo_recon                        518       8,773
rdo_rd_estimate x2               386       7,093
port slices                      408       6,847
rdo_decision                     233       4,171
rdo_axil_regs                    110       1,864
rdo_quant                         77       1,213
others                           101       2,497
total                          4,702      81,909
============================  ======  ==========

Registers of 8 bits or more hold 4,503 of these bits. Outside the inverse
transform they are 2,243 bits with 38,600 um2 of hold loops.

Other places
------------

* Widths. The level FIFO is confirmed above, and the other widths over the
  value range are small. The ordinary forward transform holds 16-bit entries
  for a 15-bit range (76 flip-flops with its row outputs, column pairs and
  outputs, about 4,800 um2 with the read selects). The quantizer keeps three
  copies of the sign in each 16-bit level (12 flip-flops, 590 um2). The
  dequantizer multiplies 14-bit levels (64 partial-product bits, about
  2,900 um2), and the inverse transform registers 18-bit samples that the
  reconstruction narrows to 10 bits at once (32 flip-flops, 1,568 um2).
* Inverse transform arrays. Confirmed (gather array and hold multiplexers,
  above).
* Clock gates in the forward transpose arrays. Each array has 64 gates,
  1,974 um2 with 1,821 um2 of enable logic, 3% of the transform. Hold
  multiplexers on its 1,000 bits would take about 17,400 um2, so the gates are
  the cheaper choice. Ruled out.
* Weighted sums. In the inverse transform each of the four lanes forms its
  own 13-operand sum. The vertical pass must give the reconstruction four
  samples of a row, so the lanes work on four different columns and share no
  term. A butterfly over one column a beat would need the 64 output samples
  held (640 bits at 10 bits) and about 16 more cycles of latency, against
  62 cycles now and the limit of 76. The forward transforms share their first
  butterfly stage, and their row and column outputs synthesize to 10,165 and
  15,969 um2 against 11,300 and 16,300 um2 estimated (background-difference
  form). Ruled out.
* Tables in more than one unit. The zigzag order is looked up in both
  estimators and again in the level output for the trailer, about 2,400 um2
  by the estimate. The thresholds and distortion constants by QP are looked
  up once as a bank is loaded (10,300 um2) and held in both banks (360
  flip-flops, 17,636 um2). Looking them up in each of the four estimator
  lanes would take the class as a further address bit in every lane and cost
  more than the bank bits. Ruled out.
* Register file. Its 794 flip-flops are 55 of AXI settings, 470 of the two
  banks (360 of them the tables above), 192 of the six 32-bit counters that
  the interface defines, 32 of read data and 45 of channel, hand-over and
  bank control. Each holds state that the specification or the interface
  defines, and the unit is 2.3% under the estimate. Ruled out.
* Synthesis settings. Logic cells above drive strength 1 come to 7,000 um2
  (0.7%), so timing-driven sizing adds little, and the area goal moved the
  totals by 0.1% (below). Ruled out.

Experiments
-----------

Both were run on commit 9a42ab0, whose RTL is that of the release, with the
project's synthesis settings at 2. The gated variant puts one clock gate on
each 4-entry write group of the inverse transform's two arrays in place of
their hold multiplexers.

==============================  ================  ================
flat synthesis                  release RTL       arrays gated
==============================  ================  ================
standard cells, default goal    1,072,201 um2     1,025,186 um2
worst slack estimate            -1.514 ns         -1.520 ns
standard cells, area goal       1,073,743 um2     1,023,969 um2
worst slack estimate            -1.532 ns         -1.438 ns
registers                       10,580            10,580
==============================  ================  ================

The gates take 47,015 um2 (4.4%) off with the registers unchanged and the
slack estimate 6 ps worse. Synthesis with its area goal in place of the
default balanced goal gives +0.1% on the release RTL and -0.1% on the gated
variant, so the goal of synthesis is not a lever here.

Changes
-------

1. Clock gates in place of hold multiplexers on the wide load-enable
   registers of every unit. The 4,702 load-enable bits carry 81,900 um2 of
   hold loops. The inverse transform's arrays gave 47,015 um2 when gated, and
   the 2,243 bits in wide registers of the other units, with 38,600 um2 of
   hold loops and their enable buffers, should give about 40,000 um2 more.
2. One 64-entry array of 19-bit entries in the inverse transform in place of
   two, with the horizontal pass writing each row's results over that row's
   inputs once the row is read. This removes the 1,024-bit gather array
   (50,165 um2). Every output of a row reads the whole row, so a row's
   results may replace it only after its last read. With the horizontal pass
   taking one row in two beats of four outputs, the register after the
   weighted sums already holds the first four for that one cycle. With the
   select of the array's write data, the saving after change 1 should be
   about 45,000 um2. The next
   block's first word can then be written only after the vertical pass has
   read column 0 for the last time, 45 cycles after the previous block's
   first word, where free-running traffic now spaces blocks 40 cycles apart.
   A full block takes 64 cycles of candidate beats, so the throughput holds.
3. 13-bit levels in the level FIFO. The 102 flip-flops above the 13-bit level
   width cost 9,800 um2 with their cells now, and about 8,000 um2 after
   change 1.

Together these should take about 140,000 um2 (13%) off the 1,072,201 um2 of
standard cells. The inverse transform would then come to about 167,000 um2
and the level output to about 41,000 um2, near their estimates.

Not checked
-----------

Only the gated inverse arrays and the area goal were synthesized. The
savings of change 1 outside the inverse transform, of change 2 and of
change 3 are estimates from the release netlist. The per-bit costs are
averages, so gaps under about 10% were not traced further. Nothing was placed
or routed, so the clock tree and hold repair at the added gates are not
known.
