Cappadocia-RDO specification
============================

Cappadocia-RDO is the residual transform and mode-decision stage of an AVS
surveillance-camera encoder. For every 8x8 block the prediction stage sends up
to four candidate predictions, each in two forms: an ordinary prediction and a
background-difference prediction. The block forms both residuals, runs each
through its own forward 8x8 integer transform, estimates rate and distortion
in the transform domain, and keeps the candidate and form with the lowest
``D + lambda * R``. The winner is quantized and sent east as levels. It is also
dequantized, inverse-transformed and added back to its prediction, and the
reconstruction (followed by a background update on static blocks) returns
west.

The block is one flat level, ``cappadocia_rdo``, on IHP SG13G2 at 143 MHz,
with eight two-port 256x32 SRAMs, and has a 160 MHz speed grade (*Speed
grade 160 MHz*). Ports, registers and the outcome of every
transfer are in "Cappadocia-RDO interface". This document gives the data
path, the arithmetic, the pipeline, the memories, the clocking and the
floorplan.

Configuration
-------------

The top parameter ``SAMPLES_PER_CYCLE`` is the number of samples that each
form's forward path takes per cycle, 2 or 4. The limit of candidates per
block equals ``SAMPLES_PER_CYCLE``, so a block costs 64 cycles of candidate
beats at either value: two candidates of 32 cycles at 2, or four of 16 cycles
at 4. The winner path (quantizer to reconstruction) takes four samples a cycle
at both values. The default is given with the planned size under *Size*.

Size
----

The block is built at ``SAMPLES_PER_CYCLE = 2``, the value that comes nearer
the planned size, and that figure corrects the plan's 33,000 cells. The
synthesized netlist has about 56,700 logic cells and 1,400 buffers and ties,
9,240 flip-flops and 264 clock gates, and 0.92 mm2 of standard cells before
scan and layout, beside 0.77 mm2 of SRAM. The two forward transforms with
their transpose arrays, the inverse transform and the rest of the winner
path, which keep their size at either value, make up most of it. At 4 the
same synthesis gives about 62,600 logic cells. Release 1.0 had 66,600 logic
cells and 1.07 mm2 at 2, before the area recovery of run 020.

Data formats
------------

Samples are unsigned 8-bit. A 32-bit word carries four samples of one row,
sample ``i`` (column offset ``i``) in bits ``8i+7:8i``. A block is sent as 16
beats in raster order: beat ``b`` holds row ``b / 2``, columns
``4 * (b % 2)`` to ``4 * (b % 2) + 3``.

A macroblock is six blocks in the order Y0, Y1, Y2, Y3, Cb, Cr, so 96 source
beats. Candidates for a block are sent one after the other, 16 beats each, and
the blocks of a macroblock follow in the same order as in the source stream.

Arithmetic
----------

All right shifts are arithmetic (rounding toward minus infinity). ``clip(x)``
limits ``x`` to 0..255.

Residuals
~~~~~~~~~

For sample ``(i, j)`` of a block, with original ``O``, background ``B``,
ordinary prediction ``P`` and background-difference prediction ``Q`` (offset
binary):

* ordinary residual ``X = O - P``, range -255..255 (9 bits);
* background-difference residual ``Y = (O - B) - (Q - 128)``, range -382..383
  (10 bits).

Forward transform
~~~~~~~~~~~~~~~~~

The AVS 8x8 integer matrix ``T`` (row ``k`` is basis vector ``k``):

.. code-block:: text

    8   8   8   8   8   8   8   8
   10   9   6   2  -2  -6  -9 -10
   10   4  -4 -10 -10  -4   4  10
    9  -2 -10  -6   6  10   2  -9
    8  -8  -8   8   8  -8  -8   8
    6 -10   2   9  -9  -2  10  -6
    4 -10  10  -4  -4  10 -10   4
    2  -6   9 -10  10  -9   6  -2

The row pass computes ``H[i][u] = sum_j X[i][j] * T[u][j]`` with no rounding.
No row of ``T`` weighs its samples by more than 64 in all, so its outputs fit
16 bits in the background-difference form (at most 383 * 64 = 24512) and 15
bits in the ordinary form (at most 255 * 64 = 16320), and the transpose array
of each form keeps entries of that width. The column pass
computes ``C[v][u] = (sum_i T[v][i] * H[i][u] + 32) >> 6``. Its outputs also
fit 16 bits (at most 24512). A shift of 5 would overflow on a flat
background-difference residual of 256 or more.

``C[v][u]`` is the coefficient of vertical frequency ``v`` and horizontal
frequency ``u``.

Coefficient order
~~~~~~~~~~~~~~~~~

*Storage order* is the order in which the column pass writes: word ``w``
(0..15) holds column ``u = w / 2`` and rows ``v = 4h .. 4h+3`` with
``h = w % 2``. Lane ``l`` of a word is ``C[4h+l][u]``.

*Zigzag order* visits the anti-diagonals ``d = v + u`` from 0 to 14. On an odd
``d`` it runs from ``(v=0, u=d)`` with ``v`` increasing, on an even ``d`` from
``(v=d, u=0)`` with ``v`` decreasing, in both cases keeping to the block.
The zigzag index of ``(v, u)`` is its place (0..63) in that order, so index 1
is ``(0, 1)`` and index 2 is ``(1, 0)``.

Position classes and scales
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rows of ``T`` differ in norm. Their squared norms are 512, 442, 464, 442,
512, 442, 464 and 442, so the *class* of an index ``k`` is ``k % 4`` and
``NORM = {512, 442, 464, 442}`` by class. The decoder's dequantizer is flat
across positions, so the encoder normalizes in its quantizer. The position
scale of coefficient ``(v, u)`` is

``PS[v][u] = round(2^15 * (512 / NORM[v % 4]) * (512 / NORM[u % 4]))``

which takes six values. The full table, ``v`` down and ``u`` across:

.. code-block:: text

   32768  37958  36158  37958  32768  37958  36158  37958
   37958  43969  41884  43969  37958  43969  41884  43969
   36158  41884  39898  41884  36158  41884  39898  41884
   37958  43969  41884  43969  37958  43969  41884  43969
   32768  37958  36158  37958  32768  37958  36158  37958
   37958  43969  41884  43969  37958  43969  41884  43969
   36158  41884  39898  41884  36158  41884  39898  41884
   37958  43969  41884  43969  37958  43969  41884  43969

Every table below that depends on the position depends on it only through
the class pair ``(v % 4, u % 4)``. With ``q = QP % 8``, ``s = 18 + QP / 8``
and ``QTAB = {32768, 30048, 27554, 25268, 23170, 21247, 19484, 17867}``:

* quantizer constant ``K = (QTAB[q] * PS[v][u] + 2^14) >> 15``, at most 43969
  (16 bits unsigned);
* rounding offset ``F = 85 << (s - 8)``, 85/256 of a step (the usual intra dead
  zone);
* significance threshold ``TH = ceil((2^s - F) / K)``, from 4 (QP 0, class
  pair (1, 1)) to 1255 (QP 63, (0, 0));
* distortion weight ``WD = (PS[v][u] + 64) >> 7``, one of 256, 282, 297, 312,
  327 and 344;
* step ``STEP = (2^(s + 4) + K / 2) / K``, the quantizer step in sixteenths,
  at most 30048;
* distortion constant ``DSIG = (STEP^2 * WD * (171^3 + 85^3) + 3 * 2^39) / (3 * 2^40)``,
  from 5 (QP 0, (1, 1)) to 393413 (QP 63, (0, 0)).

All divisions are of non-negative integers and truncate. ``DSIG`` is the
weighted mean square error of a coefficient spread evenly over one step of
the quantizer with offset 85/256, that is
``STEP^2 / 256 * ((171/256)^3 + (85/256)^3) / 3`` weighted by ``WD / 256``.
At QP 24 the thresholds are 43 for DC and 32 for (1, 1).

Rate and distortion
~~~~~~~~~~~~~~~~~~~

The settings come from the bank that the candidate's macroblock uses (see
*Settings banks*). A coefficient is significant when ``|C| >= TH`` for its QP
and class pair, which is exactly when the quantizer gives it a nonzero level.

* ``N`` is the number of significant coefficients (0..64).
* ``L`` is one more than the largest zigzag index among the significant
  coefficients, and 0 when ``N`` is 0.
* ``D`` is the sum, over the coefficients that are not significant, of
  ``(C * C * WD) >> 8``, plus ``DSIG`` of each significant coefficient. A
  square is weighted by its class pair so that ``D`` measures the error of the
  reconstructed samples and not of the coefficients, whose basis vectors
  differ in norm.
* ``R = RATE_W_COUNT * N + RATE_W_LAST * L``.
* ``cost = D + LAMBDA * R``, an unsigned 32-bit value. ``D`` is below
  2^27 and ``LAMBDA * R`` below 2^31, so it cannot overflow.

``N`` and ``L - 1`` are therefore the count and the last zigzag index that
the level trailer of the block carries when it wins.

Decision
~~~~~~~~

For each form the best candidate of a block is the first one with the lowest
cost (a later candidate replaces it only with a strictly lower cost). The
background-difference form wins only when its best cost is strictly lower
than the ordinary form's best cost. Ties therefore go to the earlier candidate,
then to the ordinary form.

A block is static when ``SAD = sum |O - B|`` over its 64 samples is at or
below ``STATIC_SAD``.

Quantizer
~~~~~~~~~

With ``K``, ``F`` and ``s`` of the coefficient's QP and class pair:

``level = sign(C) * ((|C| * K + F) >> s)``

A coefficient reaches 24512 in magnitude only at DC, and each other position
has a lower bound of its own (17428 at (1, 1)). Over every QP and class pair
the largest level is then 3064 (DC at QP 0) and the most negative -3060, so
levels fit 13 bits signed and are sent as 16-bit two's complement values. The
bound rests on each position's coefficient range: 24512 at (1, 1) would give
4111 at QP 0. The level FIFO asserts the 13-bit range on every level. The reconstruction of a lone coefficient then keeps
its amplitude at every position to within one quantizer step; without ``PS``
a lone (1, 1) coefficient would come back at ``(442/512)^2``, about 75%.

Dequantizer and inverse transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These follow the AVS decoder so that the block's reconstruction stays equal to the
decoder's. The scale ``DQTAB`` and the shift ``t`` are both looked up by the
full QP, in the decoder's tables (GB/T 20090.2):

``W = clip16((level * DQTAB[QP] + (1 << (t - 1))) >> t)``

where ``clip16`` limits to -32768..32767.

========  =====================================================  ===========
QP        ``DQTAB[QP]`` to ``DQTAB[QP + 7]``                       ``t``
========  =====================================================  ===========
0-7       32768 36061 38968 42495 46341 50535 55437 60424        14
8-15      32932 35734 38968 42495 46177 50535 55109 59933        13
16-23     65535 35734 38968 42577 46341 50617 55027 60097        13 at 16,
                                                                 12 above
24-31     32809 35734 38968 42454 46382 50576 55109 60056        11
32-39     65535 35734 38968 42495 46320 50515 55109 60076        11 at 32,
                                                                 10 above
40-47     65535 35744 38968 42495 46341 50535 55099 60087        10 at 40,
                                                                 9 above
48-55     65535 35734 38973 42500 46341 50535 55109 60097        9 at 48,
                                                                 8 above
56-63     32771 35734 38965 42497 46341 50535 55109 60099        7
========  =====================================================  ===========

The largest scale is 65535, so the multiplier of 13-bit levels by 16-bit
scales serves every QP. The inverse transform runs the
horizontal pass first, with the decoder's intermediate rounding:

* ``G[v][j] = (sum_u W[v][u] * T[u][j] + 4) >> 3``
* ``E[i][j] = (sum_v T[v][i] * G[v][j] + 64) >> 7``

Intermediate values are kept at full precision (``G`` needs 19 bits and ``E``
18 bits for any 16-bit ``W``), so the result is defined for every input.
A lone ``W[0][1] = 6`` gives ``E[i][0] = 1`` for every row, where a
column-first order would give 0.

Reconstruction and background update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ordinary winner: ``rec = clip(P + E)``;
* background-difference winner: ``rec = clip(B + Q - 128 + E)``.

On a static block, with ``n = BG_SHIFT`` (0..7) and ``dlt = rec - B``:

``upd = B + ((dlt + ((1 << n) >> 1)) >> n)``

so that ``BG_SHIFT = 0`` returns ``rec``.

Stream framing
--------------

Candidate tag
~~~~~~~~~~~~~

``cand_data[71:64]`` is the tag, read on a candidate's first beat only:

=========  ==================================================
bits       meaning
=========  ==================================================
67:64      mode number
68         last candidate of this block
69         macroblock start (first candidate of block Y0)
71:70      reserved, zero
=========  ==================================================

Level block
~~~~~~~~~~~

Each winner is sent east as 34 beats: a header, 32 level beats and a trailer
(``lvl_last`` on the trailer only).

* Header: ``[5:0]`` QP, ``[7]`` form (1 = background difference), ``[11:8]``
  mode number, ``[14:12]`` block index in the macroblock (0..5), ``[15]``
  static flag, other bits zero.
* Level beat ``k`` (0..31): storage word ``k / 2``, lanes ``2(k % 2)`` in
  ``[15:0]`` and ``2(k % 2) + 1`` in ``[31:16]``, each a 16-bit two's
  complement level.
* Trailer: ``[6:0]`` number of nonzero levels, ``[13:8]`` zigzag index of the
  last nonzero level (0 when there is none), other bits zero.

Reconstruction block
~~~~~~~~~~~~~~~~~~~~

Each winner returns west as 16 beats of ``rec`` in raster order with
``rec_bg`` low. A static block is followed by 16 beats of ``upd`` in raster
order with ``rec_bg`` high. ``rec_last`` marks the block's final beat (the
16th or the 32nd).

Settings banks
--------------

Software writes the settings registers and then sets ``APPLY``. The core holds
two banks. At the first candidate beat of a macroblock, when ``APPLY`` is set
and the other bank is free, the core copies the settings into the other bank,
makes it current and clears ``APPLY``. While ``APPLY`` is set the settings
and ``APPLY`` itself cannot be written (the write is answered with SLVERR), so
the copy is always of one complete set. Every block carries its bank bit
through the whole pipeline. A bank is free when no block that uses it is
still in the pipeline (its last reconstruction beat has been sent).

After a core reset both banks are empty. ``cand_ready`` stays low until
software sets ``APPLY``, and the core then copies at once into bank 0 without
waiting for a macroblock start.

Pipeline
--------

Forward path
~~~~~~~~~~~~

``rdo_cand_intake`` accepts a candidate beat only when the matching source
beat is in the SRAMs, a prediction region is free, a settings bank is current
and at most one decided-pending block is ahead (see *Decision*). It reads the
original and background words on port B of ``u_orig_ram`` and ``u_bg_ram``,
writes both predictions to port A of the prediction SRAMs, and forms both
residuals. Each form then runs through its own ``rdo_fwd_transform``: a row
pass, a 64-entry transpose array written along rows and
read along columns (the direction alternates from block to block, so one
array serves a continuous stream), and a column pass. ``rdo_coef_store``
writes the column outputs across the form's two coefficient SRAMs (lanes 0
and 1 in ``ram0``, 2 and 3 in ``ram1``) at the candidate's region.
``rdo_rd_estimate`` accumulates ``N``, ``L`` and ``D`` from the same outputs
and computes the cost six cycles after the last of them.

======================  =================================  =================================
``SAMPLES_PER_CYCLE``   4                                  2
======================  =================================  =================================
intake                  a beat every cycle, four samples   a beat every second cycle at
                        of each form a cycle               most, two samples a cycle
                                                           (lanes 0 and 1 first)
row pass                a row every two cycles, four       a row every four cycles, two
                        outputs a cycle                    outputs a cycle
column pass             one storage word a cycle           half a storage word a cycle
                                                           (lanes 0 and 1, then 2 and 3)
coefficient writes      both SRAMs of the form each cycle  ``ram0``, then ``ram1``
candidate block         16 cycles                          32 cycles
======================  =================================  =================================

The forward depth, from the cycle in which the last beat of a candidate is
accepted at ``cand_valid``/``cand_ready`` to the cycle in which the decision
for its block can be taken, is ``FWD_DEPTH`` cycles (value in *Latency*).

Decision
~~~~~~~~

``rdo_decision`` keeps the best cost of each form for up to two blocks: the
block whose candidates are being evaluated and one completed block that
waits. A completed block is sent into the winner path (the *decision*) when
the winner path is free: the quantizer is idle, the level FIFO is empty, the
winner path's clock is running, and at least 45 ``win_clk`` cycles have passed
since the previous block entered (*Inverse transform schedule*). The intake
does not start a block while two earlier blocks have not yet entered the
winner path, so a waiting decision holds ``cand_ready`` low at the next block
boundary.

Winner path
~~~~~~~~~~~

The winner path runs on its own gated clock, whose enable is low only when the
level FIFO cannot take another two beats or the reconstruction port cannot
take a beat. With both output ports ready it never stops once a block has
entered.

``rdo_quant`` reads the winner's 16 storage words from port B of the winning
form's coefficient SRAMs, one word a cycle, through the SRAM capture
registers, and quantizes four lanes with a 16x16 multiply split over two
register stages. Levels go to ``rdo_level_out`` and straight to
``rdo_dequant`` (four lanes, multiply over two stages). The level output
sends the header and trailer from its output register and queues the level
beats in a FIFO of 17 entries, each one beat of two levels. Since a level
fits 13 bits signed (*Quantizer*), an entry keeps 26 bits and the
dequantizer multiplies 13-bit levels. ``rdo_inv_transform`` holds one 64-entry array of 19-bit
registers. The 16 dequantized words are gathered into it, the horizontal pass
writes each row's results over that row's coefficients, and the vertical pass
reads the results in raster order, four samples a cycle (*Inverse transform
schedule* below). ``rdo_recon`` reads the prediction (port B of the winner form's prediction
SRAM) and the background (port A of ``u_bg_ram``, which has priority there
over source writes), adds, clips, computes the background update and sends
the beats to the reconstruction port.

Inverse transform schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles here are ``win_clk`` cycles, counted from the cycle in which the
quantizer takes a block (cycle 0). Storage word ``w`` holds column ``w / 2``
of ``W``, rows ``4 * (w % 2)`` to ``4 * (w % 2) + 3``, and is written into the
array at the end of cycle ``8 + w``. Entry ``A[j][v]`` first takes
``W[v][j]`` and later ``G[v][j]``.

==============  ==========  ==============================================
step            cycles      reads and writes
==============  ==========  ==============================================
gather          8 to 23     word ``w`` writes ``A[w / 2][4 * (w % 2) + l]``
horizontal      23 to 38    beat ``b`` reads row ``r = b / 2`` of ``W``
                            (``A[0..7][r]``) and gives ``G[r][4 * (b % 2)
                            + l]``, written at the end of the next cycle
vertical        39 to 54    beat ``16 + 2i + h`` reads columns ``4h`` to
                            ``4h + 3`` of ``G`` (``A[4h + l][0..7]``, 32
                            entries) and gives ``E[i][4h + l]``
==============  ==========  ==============================================

Rows 0 to 3 of ``W`` are complete after word 14 and rows 4 to 7 after word
15, so every beat reads a complete row. Row ``r`` is read in beats ``2r`` and
``2r + 1``. Its first four results are written at the end of beat ``2r + 1``
and its last four one cycle later, so no result replaces a coefficient that a
later beat still reads. The vertical pass reads columns 0 to 3 of ``G``
first, and row 7's first four results are written one cycle before that. Its
output ``E`` leaves in raster order, and ``rdo_recon`` keeps the update
samples of a static block, since the vertical pass runs once.

The next block's word 0 writes ``A[0][0..3]``, which the current block reads
last in cycle 53, so the next block may be taken 45 ``win_clk`` cycles after
the current one and no earlier (at 44, its word 0 would corrupt
``E[7][0..3]``). The count stops with ``win_clk``, so a level FIFO that
drains while the winner path stands does not shorten it. The bound sets the
pace whenever blocks are decided less than 45 cycles apart: blocks of one or
two candidates at ``SAMPLES_PER_CYCLE = 4`` and of one candidate at 2 arrive
every 16 or 32 core cycles, and blocks waiting after a reconstruction stall
enter back to back. A full set of candidates gives one block every 64 core
cycles, where the bound does not act. One block every 45 cycles is well
inside the 97 core cycles that 1080p30 allows (*Throughput*).

Region, slot and bank release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A prediction and coefficient region (16 words at the same index in all
  four coefficient SRAMs and both prediction SRAMs of the pair) is taken at a
  candidate's first beat. It is freed when the candidate loses in both forms,
  or, for the winner, after the reconstruction has read its last prediction
  word. Port A never writes a region that port B reads.
* A source slot (one macroblock in both source SRAMs) is freed only after the
  reconstruction has made its last background read for block Cr of that
  macroblock. A slow reconstruction port therefore cannot let new source
  beats overwrite samples that a late reconstruction still needs.
* A settings bank is freed after the last reconstruction beat of the last
  block that uses it.

Latency
~~~~~~~

=========================================  ================  ================
quantity                                   at 2 (cycles)     at 4 (cycles)
=========================================  ================  ================
``FWD_DEPTH``: last candidate beat to the  51, up to 53      31
decision of its block
``HEADER_OFFSET``: decision to the header  2                 2
beat at ``lvl_valid`` (FIFO empty)
decision to the last reconstruction beat   at most 76        at most 76
(both output ports ready)
=========================================  ================  ================

``FWD_DEPTH`` holds when the intake takes the last beat straight from the
port register; a stall at the intake lengthens it by its own length. At 2 the
intake takes a beat at most every second cycle, so on a stream without gaps
the last beat waits up to two cycles in the port register, and the depth seen
from the port is 51 to 53 cycles. The
decision is not visible at a port. A testbench takes the cycle in which a
block's header first shows on ``lvl_valid`` while the level FIFO was empty,
subtracts ``HEADER_OFFSET``, and compares the cycle of the block's last
reconstruction beat (the 16th ``rec`` beat) with it. A stall on ``lvl_ready``
or ``rec_ready`` after the decision adds its own length.

Throughput
----------

At 1080p30 in 4:2:0 there are 1,468,800 blocks a second, 97 cycles per block
at 143 MHz. With the full number of candidates (two of 32 cycles at 2, four
of 16 at 4) a block takes 64 cycles of candidate beats, which is 66% of the
cycles. ``block_cycles`` is the mean number of core cycles
per block on a free-running candidate stream and must be 66 or fewer.

In the system the next macroblock waits for this one's reconstruction, so the
macroblock turnaround (first candidate beat to last reconstruction beat, with
the next macroblock held back) must fit in the 584 cycles that 1080p30 allows
per macroblock, together with the prediction stage's own time. This block's share is
at most 500 cycles. The column pass starts a candidate only after its last
row is written, so at 2 the decision comes about 20 cycles later than at 4,
and the turnaround grows from 477 to 496 cycles (bench run ``turnaround``).

Memories
--------

All eight memories are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind
``rdo_sram_2p``, which ties the BIST inputs low and ``A_DLY``/``B_DLY`` high,
uses full bit masks, and registers the read data.

======================  =============================  ==========================  ========================
instance                contents and address           port A                      port B
======================  =============================  ==========================  ========================
``u_orig_ram``          original samples,              source writes               evaluation reads
                        ``{slot, block[2:0], beat}``
``u_bg_ram``            background samples, as above   source writes,              evaluation reads
                                                       reconstruction reads
``u_coef_ord_ram0/1``   ordinary coefficients,         column-pass writes          winner reads
                        ``{0, region[2:0], word}``
``u_coef_bd_ram0/1``    background-difference          column-pass writes          winner reads
                        coefficients, as above
``u_pred_ord_ram``      ordinary predictions,          intake writes               winner reads
                        ``{0, region[2:0], beat}``
``u_pred_bd_ram``       difference predictions         intake writes               winner reads
======================  =============================  ==========================  ========================

The macro's clock-to-output is 5.3 ns at the slow corner. After 210 ps of
uncertainty, 5% derate and the capture register's setup, about 1.0 ns is left
for the wire to the capture register, so every capture register is placed
next to its pins. Data and mask hold at the macro's inputs is up to 1.10 ns at
the slow corner and about 0.39 ns at the fast one. The SRAM clock pins are
clocked ahead of the registers, which helps both the read path and that hold.
The lead is a design setting of the clock tree, aimed at 0.45 ns at the slow
corner. It is buffer delay, so at the fast corner it shrinks by about the
ratio of the corners' cell delays (2.3 times). Setup and hold at the macro
pins are timed at both corners by sign-off, and the lead itself is reported
at both corners as a figure (*Measured lead* below). The enables have positive
setup (up to 0.41 ns at slow), so their registers also sit next to the pins.
With a lead of at least 0.3 ns at slow, one delay cell per driven data, mask
and address pin meets hold (about 430 cells).

Measured lead
~~~~~~~~~~~~~

``make sram-lead`` reports the lead at every macro clock pin on the routed
layout with sign-off's parasitics: the mean clock arrival at the registers
that exchange data with the macro, less the arrival at its clock pin. The
record run of release 1.1 (run 021, commit e0cb131) gave:

======================  ===========  ===========
macro                   slow (ns)    fast (ns)
======================  ===========  ===========
``u_orig_ram``          0.319        0.143
``u_bg_ram``            0.515        0.252
``u_coef_ord_ram0``     0.464        0.204
``u_coef_ord_ram1``     0.476        0.210
``u_coef_bd_ram0``      0.510        0.237
``u_coef_bd_ram1``      0.520        0.249
``u_pred_ord_ram``      0.337        0.146
``u_pred_bd_ram``       0.362        0.159
======================  ===========  ===========

Both ports of a macro share one clock net, so A_CLK and B_CLK read the same.
Hold at the macro inputs met at both corners in that run, with 0.39% of the
cell area in hold cells. Release 1.0 measured 0.42 to 0.51 ns at slow (run
010).

Clocks, resets and modes
------------------------

=================  ============  =========  ======  ============================================
SDC clock          port          period     mode    notes
=================  ============  =========  ======  ============================================
``core_clk``       ``clk``       7.0 ns     func    data path and SRAMs
``axil_clk``       ``axil_clk``  14.0 ns    func    divided by 2 from ``core_clk``, rising edges
                                                    coincide
``scan_clk``       ``clk``       40.0 ns    shift
``scan_axil_clk``  ``axil_clk``  40.0 ns    shift   same waveform as ``scan_clk``
=================  ============  =========  ======  ============================================

The SoC divides the AXI clock from the core clock, so the two are timed as one
family and no synchronizer lies between them. The divider's delay means the
edges do not arrive exactly together: the constraints add 0.2 ns of setup and
hold uncertainty between the two clocks, and the SoC must keep the two ports
within 0.2 ns.

Each reset input is synchronized on both edges by two plain flip-flops of its
own domain (``rdo_reset_sync``), and every register with a reset takes it
synchronously from that output. Reset assertion is then timed like any other
signal, so a reset of one domain cannot catch a register of the other in the
middle of a transfer between the clocks. ``rst_n`` must stay low for at least
4 cycles of ``clk`` and ``axil_rst_n`` for at least 4 cycles of ``axil_clk``,
with both clocks running. Each ready output (``src_ready``, ``cand_ready``,
``awready``, ``wready`` and ``arready``) is its register ANDed with the
domain's synchronized reset. The register is loaded at the edge before the
reset acts, and without the gate a request valid then would be taken at the
edge at which the reset clears what took it. The gate takes the
synchronizer's last stage itself, ahead of the scan bypass, so that no reset
pin reaches a port or an SRAM pin through it in either mode.

Core events reach the AXI-domain counters as increments of 0 to 2 per AXI
cycle. The core counts each event over the two core cycles that end at a
rising ``axil_clk`` edge, which it finds from a toggle register of the AXI
domain.

Every flip-flop is a scan flip-flop, in eight chains, the reset synchronizers'
included. The AXI-domain registers form their own chain, so no chain crosses
clocks. The tester drives both clock ports with one 40 ns waveform, so both
clocks rise on every test edge, and holds ``test_mode`` at 1 for the whole
scan test. ``test_mode`` bypasses the reset synchronizers, so the tester drives
the registers' resets directly and holds them inactive while it shifts and
captures. In capture it drives the stream and AXI inputs from the pattern.

===========  =============  ===========  =============================================
mode         ``test_mode``  ``scan_en``  clock gates
===========  =============  ===========  =============================================
functional   0              0            follow their functional enables
shift        1              1            open, so every chain shifts on every edge
capture      1              0            follow their functional enables
===========  =============  ===========  =============================================

The test enable of every clock gate is ``scan_en`` alone. A gate's latch is
open while its clock is low and holds from the rising edge, so in capture it
takes the functional enable computed from the state of the last shift edge and
from the inputs. A group whose enable is 0 keeps its shifted-in value, and a
group whose enable is 1 loads. A stuck-at fault on a gate's enable pin can
therefore be observed in the unloaded chains wherever some register of its
group would change. The reset terms of the enables are not tested this way,
since the resets are inactive in capture. ``make capture-test`` runs the
fault simulation (see *Capture test*).

Capture uses the shift waveform: the capture edge comes one period after the
last shift edge, and the next shift edge one period after it. The tester
changes ``scan_en`` between 0 and 15 ns after a rising edge, and the fall must
reach every test enable pin before the capture edge. The shift constraints time
that path with ``test_mode`` held at 1 by case analysis and ``scan_en`` free,
as an input on both scan clocks with a minimum of 0 and a maximum of 15 ns.
Each gate's test enable then has setup and hold checks at its latch against
its own scan clock, with the 0.2 ns uncertainty between the two scan clocks,
as the scan enable pins of the flip-flops do. The enable pins are timed in
shift mode as well, in both releases. In release 1.1 the OR of ``scan_en`` and
``test_mode`` was a constant in both modes, so the path to the test enables
had no setup or hold check, only the transition check on its nets. The
sign-off of release 1.2 times it at every corner. The functional constraints
hold both inputs at 0, where every test enable is 0.

Release 1.1 opened the gates with ``scan_en | test_mode``, so every gate was
also open in capture and a stuck enable could not be observed there. Release
1.2 made the change as a metal-only ECO of the routed layout (*Metal-only
ECO*), and from release 1.4 the RTL has ``scan_en`` alone.

Clock gates
~~~~~~~~~~~

``sg13g2_slgcp_1`` behind ``rdo_clock_gate`` gates the forward transforms'
entries and stages, the winner path, the settings registers of both domains,
and each group of data registers with a shared load enable, in place of its
hold multiplexers. From release 1.4 it also gates pipeline stages by their
valid bit, the SRAM capture registers by their read and the AXI event
counters by their increment (*Power*). A gate takes the clock of its
registers.

==============  ==========================================================
clock           gated groups
==============  ==========================================================
``clk``         forward transform stages and entries, settings banks,
                port slices, level FIFO entries, trailer fields and output
                register, decision queue and winner, rate estimation
                stages, candidate fields, intake delay stages, SRAM
                capture registers of the forward side, event increments,
                and the winner path's gate
``win_clk``     inverse transform entries, sums and output stage,
                quantizer and dequantizer block registers and stages,
                reconstruction stages and update buffer, SRAM capture
                registers of the winner side
``axil_clk``    AXI settings registers, AXI read data and response, event
                counters
==============  ==========================================================

The winner path's gate has the enable ``win_advance | ~core_rst_n``, so that
the winner path's synchronous resets act whatever the back-pressure. In the
scan test the resets are inactive, and the gate follows ``win_advance``. The
gates on ``win_clk`` stand behind it, so their registers load only in cycles
where the winner path advances. In capture both levels follow their enables:
a register behind a second gate loads only where both enables are 1, and a
register on ``win_clk`` without a gate of its own loads wherever
``win_advance`` is 1, as in the functional mode.

Apart from the winner path and the AXI event counters, only data registers
are gated, and every other counter, pointer or state register keeps its
multiplexer. The winner path's counters
count ``win_clk`` edges and stop with it, as in release 1.0. In release 1.1,
where ``test_mode`` also opened every gate in capture, those counters advanced
in every capture cycle. In release 1.2 a capture edge moves every register as
a functional edge on which both clocks rise would, from the same state and
inputs with the resets inactive. The SRAM contents are not part of that state.

Floorplan
---------

The die is a 1.3:1 rectangle less a 260 um square keep-out at the south-east
corner, sized for 52% utilization of the core less the keep-out. Nothing of
the block is placed in the keep-out.

The floorplan stage sizes the outline from the synthesized netlist, with
every flip-flop counted as its scan twin and every tied pin as a tie cell of
its own. For release 1.1 that gives 1,138,402 um2 of cells beside 770,133 um2
of SRAM. With core margins of 3.84 um (x) and 3.78 um (y), the keep-out
takes (260 - 3.84) x (260 - 3.78) = 65,633 um2 of the core, so the core must
hold (1,138,402 + 770,133) / 0.52 + 65,633 = 3,735,893 um2. The height ``H``
solves (1.3 H - 7.68)(H - 7.56) = 3,735,893, and rounding the core to whole
sites (0.48 um) and rows (3.78 um) gives:

=================  ======================  ======================
quantity           release 1.0             release 1.1
=================  ======================  ======================
die                2312.16 x 1780.38 um    2212.32 x 1701.00 um
die area           4,116,523 um2           3,763,156 um2
core               2304.48 x 1772.82 um    2204.64 x 1693.44 um
utilization        52.14%                  52.03%
south openings     3 x 214.08 um           3 x 180.48 um
=================  ======================  ======================

The south row needs 270 um of openings in all for the traffic of its two
pairs, and 3 x 180.48 um still holds both pairs, so the macro rows and pin
bands are placed as in release 1.0, only closer together.

* The SRAMs stand in four facing pairs, unrotated, so that the Metal5 straps
  cross their Metal4 supply pins. The outer macro of a pair sits on the die
  edge with its pins facing inward, and the inner macro is mirrored to face it
  across a channel that holds the pair's capture and write registers.
* North edge, west to east: the prediction pair, then the ordinary
  coefficient pair. South edge, west to east: the source pair (original and
  background), then the background-difference coefficient pair, west of the
  keep-out.
* The middle band holds the data path from west to east: stream intake and
  residuals, the two forward transforms (ordinary in the upper half,
  background difference in the lower), rate estimation, decision, quantizer
  and dequantizer in the centre, level output at the east. The inverse
  transform sits west of the centre, beside the reconstruction that it
  feeds.
* Pins: streams west and east, AXI4-Lite north east of the macros, clocks on
  the south edge between the two southern pairs, scan and reset pins between
  the background-difference pair and the keep-out.
* Power: TopMetal1 vertical straps with the block's supply pins, Metal5
  horizontal straps over the core and across the SRAMs, Metal1 rails.
  TopMetal2 belongs to the chip. Signals route on Metal1 to Metal5.

Metal-only ECO
--------------

This section describes release 1.2's commercial revision, which builds from
its own commit. Release 1.4 has the change in its RTL and is laid out anew.

Release 1.2 changes the test enable of the clock gates on the commercial
layout of release 1.1, whose masks are treated as made. The RTL of release 1.1
is kept as it is, and a patch in ``eco/`` gives the release 1.2 RTL, in which
``gate_test_enable`` is ``scan_en``.

In the routed netlist the test enables come from one two-input OR cell, whose
inputs are a net of the ``scan_en`` buffer tree and ``test_mode``. The ECO
finds it by query: every test enable pin must reach it through buffers and
inverters of even count, or the ECO stops. It moves the OR cell's
``test_mode`` input onto the net of its ``scan_en`` input, so the cell passes
``scan_en`` and the buffer tree behind it is unchanged. It adds, removes,
resizes and moves no cell, and the filler cells stay as they were. Only the
two nets whose pins change are routed again, and the router holds every other
net's wires.

* ``cappadocia_rdo_metal`` is the commercial revision of release 1.2. Every
  layer below Metal1, Cont included, must be as in release 1.1, so only metal
  and via masks are made again. The layout has filler cells and no metal fill.
* Its routed netlist must equal the release 1.2 RTL. With ``test_mode`` and
  ``scan_en`` at 0 it must equal the routed netlist of release 1.1, and with
  ``test_mode`` at 1 and ``scan_en`` at 0 it must differ from it.
* The industrial revision of release 1.2 is the industrial ECO run again on
  the metal-only layout, for its own 60 ps of hold uncertainty and 0.9 ns
  transition limit in both modes, the test enable paths included. It keeps the
  bounds of release 1.1 (at most 2% of the instances added or resized,
  existing cells moved only to legalize, and no setup lost on the SRAM and
  transpose groups), and as in release 1.1 it needs a full mask set. Its
  netlist must equal the release 1.2 RTL.
* The hand-off views of release 1.2 are written again. The LEF abstract and
  the pins do not change.

Capture test
------------

A gate-level simulation of the routed netlist without delays loads every chain
with a pattern, gives one capture edge on both clocks with ``scan_en`` at 0,
``test_mode`` at 1 and the resets inactive, unloads the chains and compares
them with the fault-free run of the same netlist. The patterns set the
registers and the stream and AXI inputs: 256 random ones, and for each fault
that these leave unobserved, one found by a SAT search of the netlist's logic
in front of that gate. A stuck-at 0 and a stuck-at 1 on the functional enable
pin of each clock gate are injected one at a time over the same patterns, and
a fault counts as observed only on a register bit that is known in both runs.
The SRAMs' read data is unknown, so it observes nothing. The simulation, not
the search, decides what is observed.

A fault may be listed as unobservable only where the same search, with the
SRAM read data left free, finds no pattern at all. The test repeats that proof
on every run and fails if it no longer holds.

On both revisions every one of these faults must be observed, except those
listed with a proof that no capture can observe them. On release 1.1 the same
test observed none, since every gate was open in capture. Its failing case is
a copy of the commercial layout with every gate's test enable pin moved onto
``test_mode``, which opens every gate in capture in the same way. The scan shift simulation covers the
chains themselves, and the equivalence checks cover the netlist's function.

Power
-----

Release 1.4 keeps release 1.2's function, outline and pins and must draw at
most 70.0 mW of workload power at 143 MHz, against release 1.2's 80.0 mW. The
figure is sign-off's: the testbench's workload run (``+test=workload
+seed=1``, ``SAMPLES_PER_CYCLE = 2``) on the routed netlist without delays, at
the typical corner with the layout's extracted parasitics. Every output port
must behave cycle for cycle as in release 1.2, in every cycle whether its
valid is high or not, so a change may alter a register's value only where no
port can see it. The scan outputs are the exception, as in the speed grade:
the chains are stitched anew in layout, and the tester's patterns are release
1.4's own. Release 1.5 mends two port defects of both releases, the
dequantizer's tables (*Dequantizer and inverse transform*) and the readies at
the edge at which a reset acts (*Clocks, resets and modes*), so the
comparisons below take release 1.2 with the same two repairs.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` runs the same workload on a layout's netlist and
reports the power by group, unit, clock gate, net and SRAM port. On release
1.2's commercial layout it gave 80.04 mW, 0.07% over sign-off's figure
because its window starts after reset (run 032):

================================  ======  ======
group                             mW      share
================================  ======  ======
clock tree buffers and inverters  12.00   15.0%
clock gates                        0.76    0.9%
register clock pins, internal     20.01   25.0%
registers, rest of internal        8.05   10.1%
register outputs, switching        1.73    2.2%
combinational logic               13.46   16.8%
SRAM macros                       24.02   30.0%
leakage                            0.02    0.0%
total                             80.04
================================  ======  ======

The clock network takes 32.8 mW, 41%. In this library a flip-flop takes about
5.6 uW at its clock pin when it sees every edge, and a transition at its D pin
costs about as much as an edge (5.9 uW per transition a cycle), because the
master latch is open while the clock is low. Three causes stand out:

* The winner path's gate is open in every cycle of the workload. Its enable is
  ``win_advance``, which only back-pressure lowers, so the 1,572 registers of
  the quantizer, dequantizer, inverse transform, reconstruction and the
  winner-side SRAM capture see every edge (8.5 mW at their clock pins), while a
  block uses the quantizer and dequantizer stages in 16 of its 64 cycles and
  the inverse transform's sums in about 32.
* 1,156 registers have no gate and see every edge (5.8 mW at their clock
  pins): the SRAM capture registers, the forward pipeline's stages, the rate
  estimators' stages, the AXI event counters and the port slices.
* The entries of the three transpose arrays (3,152 registers) load once a
  block but have their D pins on a lane bus that changes in about 40% of the
  cycles, 4.9 mW in the two forward arrays alone.

The SRAMs take 26.0 pJ a read and 33.4 pJ a write (the kit's typical model).
Most of their 24.0 mW is the coefficient and prediction writes of every
candidate in both forms, of which only the winner's are read again. The
decision comes after the column pass, when every candidate has been written,
and the ports must keep release 1.2's timing, so the SRAM row is left as it
is.

Changes
~~~~~~~

Each change names the row that it targets and its estimate from the per-flop
figures above, which measured 5.0 to 5.4 uW a flop for the groups that these
changes gate, so the estimates lean high. The gates are ``rdo_clock_gate``
cells like the others, with ``scan_en`` as their test enable.

==========================================  ==========================  =========
change                                      row                         estimate
==========================================  ==========================  =========
winner path stages gated by their valid     register clock pins, tree   4.7 mW
AXI event increments gated                  register clock pins         0.1 mW
port slices and level output register       register clock pins         0.4 mW
intake and rate estimator stages gated      register clock pins         0.9 mW
forward transpose array write isolation     registers, rest             3.8 mW
clock tree leaves aimed at 0.18 ns          clock tree buffers          1.5 mW
new gates, comparators and isolation cells  clock gates, logic          -0.5 mW
==========================================  ==========================  =========

The changes add up to about 11 mW, against the 10 mW that the goal needs.
The same isolation on the inverse transform's array (0.3 mW) was built and
taken out again, because it added 16,100 um2 of cells: in release 1.2's
outline the stitched placement then held 54.20% of the core less the keep-out,
over the floorplan check's 52% and 2 points (run 035). The
clock tree figure is net of the 3% that the slower edges add at the register
clock pins. Three further changes were built and left out, because the
capture test could not observe the stuck-at faults of their gates' enables
(*Capture test*). Gates on the SRAM capture registers (1.1 mW) only open after
a read, and in capture the macros' read data is unknown, so neither fault of
their enables shows. Gates on the AXI event counter words (0.5 mW) and the
dequantizer's scale, shift and rounding (0.2 mW) opened exactly where the
value would change, so a stuck-at-1 enable loads the value already held and
can never be seen.

*Winner path stages.* The quantizer's read, product and level stages, the
dequantizer's product and coefficient stages, the inverse transform's sums and
output stage, and the reconstruction's delay, address and base stages each
stand behind a gate on ``win_clk`` whose enable is the valid bit of the stage
before. A stage with no beat holds its value instead of taking a new
meaningless one. Every reader of these registers uses them only together
with the matching valid bit: the level output and the dequantizer take the
quantizer's levels only with ``q_valid``, the inverse transform takes the
dequantizer's words only with ``d_valid``, and the reconstruction takes the
inverse transform's samples only with ``e_valid``. The reconstruction's two
background registers also feed the update buffer in the cycles in which it
drains, and those words reach ``rec_data`` later, so their enable covers every
cycle in which the update stage or the buffer can take them. The inverse
transform's block descriptors load through gates with the enables of their
former hold multiplexers, so these equal their release 1.2 values in every
cycle. The counters, state and ``win_ready`` are as in release 1.2.

*AXI event increments.* The core's event increments are clocked only where
an AXI edge comes with an increment to take or to clear, or in core reset, so
their values are unchanged in every cycle.

*Port slices and level output.* The level and reconstruction port registers
are clocked only where their value changes, and the level output register
only where a block starts, a beat moves or the trailer differs from what it
holds. The source and candidate slices hold their data when no beat enters;
their readers use the data only with the beat's valid. The decision queue's
entries see the intake's descriptor only with its valid.

*Forward path.* The intake's three delay stages up to the source read data,
its upper lanes and residual tag, and the finished candidate descriptor load
only with their beat (``accept``, ``d1_valid``, ``d2_valid``, and ``d3_valid``
with ``d3_last``), and stages 1 and 2 of each rate estimator only with
``col_valid`` and ``s1_valid``. Each reader uses these registers only while
the matching valid bit is high, which implies that they loaded on the same
edge, so no port can see the held values. ``cand_ready`` depends on none of
them.

*Forward transpose arrays.* The entries form half lines of four, and each half
line takes the row outputs through its own gates, which give 0 unless one of
its entries can be written in that cycle. The line comes from ``array_line``,
a registered copy of ``array_select``, and the phase from ``array_phase``. An
entry loads only when its own enable is high, and its half line is then open,
so it takes the same value as before. Entries that do not load see no
transitions at their D pins. Half lines were chosen over whole lines (3.2 mW
for 6,200 um2 of cells in both forms) and blocks of two by two (4.1 mW for
29,500 um2) at 3.9 mW for 14,000 um2. No logic is added on the column read
path, which is the speed grade's tightest.

*Clock tree.* The tree builder aims the leaves at a slew of 94 ps at the
register clock pins by default, which took 1,962 buffers in release 1.2, many
of them ``buf_8`` and ``buf_16``. A slower aim lets the same tree, with the
same fanout of 8, use smaller buffers, and raises the register clock pins' own
energy by a few percent. On release 1.2's placement 0.30 ns at the slow corner
took the tree's power from 15.6 to 12.3 mW at full clock activity (run 033),
but sign-off limits the slew at the register clock pins to 150 ps at the
typical corner, and the first layout of release 1.4 read 202 ps there (run
034). The aim is therefore 0.18 ns at the slow corner, which gives about 125
ps at typical. Sign-off times the larger skew at every corner. The speed
grade uses the same aim.

Checks
~~~~~~

* The lockstep simulation (``make lockstep``) runs release 1.2's RTL, taken
  from its commit and given the two port repairs by a patch
  (``tests/lockstep/release_12_repairs.patch``), beside the new RTL and compares every output port in every
  cycle: the sustained workload, random streams with back-pressure, AXI4-Lite
  traffic, and each reset alone and both together in mid-traffic, 24 runs and
  1,440,000 cycles at both sample rates. Its failing cases delay
  ``rec_valid`` by one cycle and leave the repair patch out.
* The X-injection lockstep (``make lockstep-x``) runs the same comparison in
  four states, with every register behind a new gate turned unknown on each
  edge where it holds and release 1.2 would load. An unknown at a port shows a
  reader that uses a held value without its valid bit, which the two-state
  runs can miss when the held and the reloaded value agree.
* Unit proofs in ``formal/`` compare a unit of release 1.2, with the same
  repair patch, with its new
  version from the same start, for the register file, the port slice, the
  level output, the decision, the intake and the reconstruction, each under
  the condition that its readers impose. Another
  proves that every write of a forward transpose array takes release 1.2's
  value. The quantizer, dequantizer, inverse transform and rate estimator rest
  on the argument above, the testbench and the lockstep simulation, since
  their proofs did not finish within 20 to 30 minutes.
* The testbench runs on the new RTL, and the proofs of the surviving mutants
  and the four-state reset check run again on it.
* The capture test covers the functional enable of every clock gate of the new
  netlist.
* ``make power-breakdown`` judges each layout run at placement or global
  routing and on the routed layout; sign-off's power check gives the figure.

Speed grade 160 MHz
-------------------

Release 1.3 adds a faster speed grade of the commercial revision,
``cappadocia_rdo_fast``: the function of release 1.2 with the core clock at
160 MHz, for commercial temperature, in release 1.2's outline and with its
pins, so that it drops into the same place in the chip. The industrial
revision stays at 143 MHz and has no such grade. Releases 1.0 to 1.2 and
their limits do not change.

Targets
~~~~~~~

========================  =======================  =======================
quantity                  143 MHz grade            160 MHz grade
========================  =======================  =======================
``core_clk``              7.0 ns                   6.25 ns
``axil_clk`` (divided)    14.0 ns                  12.5 ns
``scan_clk``              40.0 ns                  40.0 ns
uncertainty               0.21 ns setup,           0.21 ns setup,
                          0.04 ns hold             0.04 ns hold
transition                1.2 ns                   1.2 ns
resets, pin to first      7.0 ns                   6.25 ns
synchronizer stage
west budget (40%)         2.8 ns                   2.5 ns
east budget (50%)         3.5 ns                   3.125 ns
AXI4-Lite budget (45% of  6.3 ns                   5.625 ns
the AXI period)
scan pins in shift mode   15.0 ns                  15.0 ns
signal layers             Metal1 to Metal5         Metal1 to Metal5
static IR drop            3% per rail              3% per rail
cells                     at most 66,000           at most 66,000
``block_cycles``          at most 66               at most 66
die area                  at most 3,764,000 um2    at most 3,764,000 um2
========================  =======================  =======================

Each port budget keeps the share of its own period that the 143 MHz grade
gives it. The scan pins keep the west budget in the functional mode, as in
release 1.2, also those of the AXI chain on ``axil_clk`` (2.5 ns). The
constraints are ``constraints/cappadocia_rdo_fast_func.sdc`` and
``constraints/cappadocia_rdo_fast_shift.sdc``. Against release 1.2's they
change the two periods, the AXI clock's waveform (0 to 6.25 ns), the port
budgets and the reset bound, and nothing else: the uncertainties (0.21 and
0.04 ns, and 0.41 and 0.24 ns between the two clocks), derates, loads,
drivers and the shift constraints' budgets stay.

What stays as in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The function: the RTL is release 1.2's (release 1.1's with the test enable
  of *Metal-only ECO*), unchanged, and its netlist must equal it. The eight
  SRAMs, the scan architecture and the test enable (``scan_en`` alone) are
  those of release 1.2.
* The cycle counts, which do not depend on the clock: ``block_cycles`` at
  most 66, decision to last reconstruction beat at most 76 cycles, and
  macroblock turnaround at most 500 cycles. At 160 MHz, 1080p30 allows
  108 cycles a block and 653 a macroblock, so both keep more room than at
  143 MHz.
* The outline (2212.32 x 1701.00 um, the south-east keep-out) and every pin,
  on its layer, with its shape and its place along the edge, taken from
  release 1.2's commercial routed layout. The macros, cells and clock tree
  are placed anew; the grade's floorplan starts with the macros in release
  1.2's places.
* TopMetal2 stays free for the chip, and signals route on Metal1 to Metal5.
* The SoC keeps ``clk`` and ``axil_clk`` within 0.2 ns at the block's pins,
  as in release 1.2; the constraints add that to the uncertainty between the
  two clocks.

Time budget at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~

Each class of path named as a risk, at the slow corner with the 5% late
derate on cells and wires, 0.21 ns of setup uncertainty, and the scan flop's
setup of about 0.32 ns (``sg13g2_sdfrbpq_1``, more with a slow data edge). A
setup path inside the core clock has 6.25 - 0.21 = 6.04 ns less its capture
register's setup. The budgets are written at the pins of the block's clocks;
the clock latency inside, the SRAM clock lead included, is in every figure,
since those come from propagated clocks. The figures are worst setup slack by
class:

* run 027, the trial: release 1.2's RTL synthesized with these constraints and
  placed in release 1.2's floorplan with no other change, after global
  routing, with the constraints' derate and the global route's parasitics.
  Sign-off read the same layout at +0.148 ns against +0.177 ns there.
* run 028, the layout of the speed grade (*Closing the speed grade* below),
  routed, after hold repair, on its own extraction.

==========================  ===============================================  ===========  ===========
path class                  budget                                           run 027      run 028
==========================  ===============================================  ===========  ===========
SRAM read into its capture  clock-to-output 5.25 to 5.40 ns, 5.51 to 5.67    +0.438 ns    +0.447 ns
register                    with derate; 6.04 - 0.32 - 5.67 leaves 0.05 ns
                            at the slowest pin before the wire, and nothing
                            with a slower data edge, so the read path needs
                            the SRAM clock lead (aim 0.45 ns at slow) and a
                            capture register next to each pin
SRAM write data, mask,      the lead comes off the budget: with 0.45 ns of   +1.024 ns    +0.862 ns
address and enables         lead and up to 0.97 ns of enable setup, about
                            4.5 ns remain for the launching register and
                            its logic, less the hold cells in front of the
                            pins
SRAM inputs, hold           the macro's hold is up to 1.20 ns (data, mask),  +0.046 ns    +0.071 ns
                            1.38 ns (address) and 0.94 ns (enables) at       (all ends,   (all ends,
                            slow, and 0.46, 0.64 and 0.49 ns at fast; the    sign-off)    sign-off)
                            launching register sees the edge the lead after
                            the macro, so its path needs the hold less the
                            lead plus 0.04 ns: about 0.65 ns at slow for
                            data with a derated lead of 0.37 ns, 0.3 ns at
                            fast. The slow corner sizes the delay cells
two-stage 16-bit multiply   each stage a full period, 6.04 ns less setup,    +0.217 ns    +0.291 ns
                            the first one with the wire from the level
                            register in the quantizer to the dequantizer
transpose wiring            a row's results are written into 64 entries and  +0.746 ns    +0.769 ns
                            read along the other direction, so each result
                            register reaches entries across the array: one
                            period less setup
ports, west and east        2.5 ns (west) and 3.125 ns (east) outside, so    +1.396 ns    +0.883 ns
                            3.54 and 2.92 ns inside less the clock's
                            latency, clock-to-output and setup; every
                            stream port meets a register next to its pin,
                            and the pins may not move. The scan pins of the
                            AXI chain keep 2.5 ns on ``axil_clk``
AXI4-Lite ports at 80 MHz   5.625 ns outside of 12.5, so 6.67 ns inside      +0.635 ns    +0.669 ns
and crossings               less latency and setup; a crossing between the
                            clocks has one core period, 6.25 ns, with 0.41
                            ns of setup and 0.24 ns of hold uncertainty
                            (0.2 ns between the pins), and the two trees'
                            latencies
clock gate enables          setup at the gate's latch, which closes at the   +0.692 ns    +0.943 ns
                            rising edge of the gate's own clock: one period
                            less the gate's setup and its early clock
resets                      6.25 ns from the pin to the first stage of its   (sign-off)   (sign-off)
                            synchronizer, with no clock latency; behind the
                            synchronizer every reset is synchronous and
                            timed as data (*other logic*)
other logic                 one period less setup                            +0.177 ns    +0.228 ns
==========================  ===============================================  ===========  ===========

``make fast-path-classes`` writes these classes and the same table by unit,
after placement, the clock tree, global routing and on the routed layout.
With ideal clocks at placement the SRAM read paths have no lead yet and showed
+0.026 ns, and the select registers of the inverse transform and the
background-difference forward transform, which fan out to wide multiplexers,
showed -0.100 ns on 12 endpoints (run 027). The repair stage before the tree
buffers those nets, and the tree gives the read paths their lead; the flow
checks of the continuous integration judge constraints and floorplan there,
not setup.

The SRAM clock lead is a design setting of the clock tree, as in release
1.2 (*Memories*). ``make fast-sram-lead`` reports it at every macro clock pin
and corner, with sign-off's parasitics, as the mean clock arrival at the
registers that exchange data with the macro less the arrival at its pin; that
figure has neither derate nor the common part of the tree taken out, and is
not itself a pass criterion. A larger lead gives the read path more time and
takes it from the write inputs' setup, the enables' above all; it eases their
hold, since the launching registers see the edge later than the macro. The
lead is thus bounded by read setup below and by enable setup above, and
sign-off judges both, with derate, at every corner. The tree drives each SRAM
clock pin from a buffer next to it, so the pin's transition stays far under
the macro's own limit (0.05 ns at slow on the worst read path of run 027),
where the clock-to-output has its table value.

Were a class to miss, the layout has these means before the RTL: placement
density caps and regions, setup repair with a margin, the SRAM clock lead,
other macro places, and sizing. Run 028 used the first two.

The macro's Liberty gives a minimum pulse width of 0.4 ns and no minimum
cycle time, and the kit names none. At 6.25 ns the read access takes up to 89%
of the cycle at the slow corner. Running the SRAMs at 160 MHz rests on the
macro's timing model as given; this is an assumption of the speed grade, and
the integration notes state it.

Closing the speed grade
~~~~~~~~~~~~~~~~~~~~~~~

The trial (run 027) met timing at sign-off, with +0.148 ns of setup at slow
and +0.046 ns of hold at fast, and showed two causes for the next run:

* the select registers named above, and the dequantizer's first multiply
  stage, had the least slack after the tree: setup repair after the tree and
  on global routes keeps 0.15 ns in hand for the speed grade (none for the
  143 MHz grade);
* the background-difference forward transform spread into the opening
  between the two south macro pairs, and seven gcell edges at the opening's
  mouth, level with the inner macros' top edge, went over their adjusted
  capacity: the placement density in the opening, up to 40 um above the inner
  macros, is capped at 40%.

With both (run 028) global routing had no edge over capacity and read +0.301
ns, and the routed layout's last violations, three pins of one scan enable net
over 1.2 ns (1.296 ns, with an antenna diode on it), went to the ECO stage of
the industrial revision, run on the grade's own constraints: 2 cells added and
2 resized, 7 nets routed again, worst transition 0.886 ns on the routed result
at slow, and sign-off's setup +0.228 ns and hold +0.071 ns.

Scan, test and power
~~~~~~~~~~~~~~~~~~~~

* Scan shift stays at 40 ns with 15 ns for the scan pins. The chains are
  stitched again by location on the new placement, with the rules of release
  1.2: eight chains, the AXI-domain registers in their own chain, and no chain
  ending on a synchronizer's first stage. Their order and their lengths are
  new, so the tester's patterns are the speed grade's own, and the stitching
  stage's report lists the chains. The new clock tree is timed for shift setup
  and hold at every corner by sign-off, and the scan shift simulation, without
  delays, checks the chains' connection.
* The reset synchronizers keep their two plain flip-flops each and their scan
  bypass, and the reset crossings are checked as in release 1.2. Behind them
  every register takes its reset synchronously. ``rst_n`` and ``axil_rst_n``
  must stay low for 4 cycles of their clocks as before, 25 ns and 50 ns at
  160 MHz.
* The capture test runs on the speed grade's routed netlist. It takes the
  clock gates from that netlist, where synthesis keeps all 264, so the fault
  list is 528 stuck-at faults on their functional enables; every one must be
  observed, and no exception is listed.
* Dynamic power grows with the clock: about 160/143 of release 1.2's 80.0 mW
  of workload power at the typical corner, some 90 mW. Sign-off's power check
  gives the figure from the workload at 6.25 ns, and its static IR drop, which
  grows from 0.10%, must stay under 3% per rail.
* Utilization and hold cells: the grade has the outline's 3,667,792 um2 of core
  less the keep-out for the same 770,133 um2 of SRAM. Run 028's routed layout
  holds 1,174,942 um2 of standard cells, 53.03%, against 52.66% in release 1.2,
  with 0.44% of the cell area in hold cells (limit 8%).

Checks of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Besides sign-off of ``cappadocia_rdo_fast``: scan shift through every chain,
the capture test, hold cells under 8% of the cell area, utilization, pin
sides, the keep-out and TopMetal2, the SRAM lead report, the four-state reset
check, and a comparison of the grade's LEF abstract with release 1.2's
commercial one (outline and every pin's name, layer and shape). The grade has
its own hand-off views, written and checked as release 1.2's.
