Area recovery in the RTL
========================

The study of run 019 named three causes for the gap between the synthesized
block and its arithmetic: the inverse transform's second array, the hold
multiplexers of every register with a load enable, and registers wider than
their value range. The RTL was changed for each, the specification first
where storage or the pipeline changed (review rows DR-33 to DR-46), and
``make trial-synth`` was run again at both sample rates on the final RTL
(commit 488d5be, whose synthesis keeps the reset synchronizers as written,
DR-47). Each step below was synthesized flat at 2 with the same settings on
the commit named.

==================================================  ==========  ===========  =========
step                                                commit      standard     registers
                                                                cells um2
==================================================  ==========  ===========  =========
release 1.0 (run 009)                               dccd655     1,072,201    10,580
one 64-entry array in the inverse transform         834bb91       988,012     9,556
15-bit transpose entries in the ordinary form       8689d55       981,234     9,490
clock gates on data groups, 13-bit level FIFO       be3e523       933,896     9,388
sign bit for the quantizer's rounding, 13-bit       c35388b       922,391     9,242
levels at the dequantizer
reset synchronizers kept as written in synthesis    488d5be       921,780     9,242
==================================================  ==========  ===========  =========

The block loses 150,421 um2 of standard cells (14.0%) at 2 and 150,014 um2
(13.2%) at 4, short of the 20% aimed at and over the 10% needed to go on to
layout. The 64 entries of the inverse array each have their own clock gate,
since an entry is written by a gathered word along one index and by a row
result along the other, and the block now has 264 clock gates against 146.

======================  ==============  ==============  ==============  ==============
flat synthesis          1.0 at 2        1.1 at 2        1.0 at 4        1.1 at 4
======================  ==============  ==============  ==============  ==============
logic cells             66,597          56,699          72,409          62,569
buffers and ties        2,679           1,391           2,941           1,328
registers               10,580          9,242           10,727          9,391
standard-cell area      1,072,201 um2   921,780 um2     1,136,029 um2   986,015 um2
worst slack, estimate   -1.514 ns       -1.421 ns       -1.406 ns       -1.146 ns
======================  ==============  ==============  ==============  ==============

By unit at 2 (cells without buffers and ties, area with them)::

    unit                  cells 1.0  cells 1.1  flops 1.0  flops 1.1  um2 1.0   um2 1.1
    rdo_fwd_transform x2     13,801     13,604      2,840      2,774  248,023   244,026
    rdo_rd_estimate x2       10,249      9,383        628        628  124,530   116,552
    rdo_cand_intake           1,304      1,263        368        368   27,281    26,828
    rdo_coef_store x2            88         89         84         84    4,151     4,182
    rdo_quant                 6,526      6,218        588        442   86,521    77,893
    rdo_dequant               5,082      4,796        285        285   61,643    59,105
    rdo_inv_transform        16,129     11,345      2,542      1,518  258,764   170,300
    rdo_recon                 3,069      2,041        857        857   64,539    53,577
    rdo_decision              1,507      1,079        262        262   24,415    20,490
    rdo_level_out             3,631      2,268        608        506   60,731    43,417
    rdo_axil_regs             2,969      2,916        794        794   60,585    60,362
    the rest                  2,242      1,699        724        724   53,616    47,819
    total                    66,597     56,701     10,580      9,242  1,074,801  924,552

The inverse transform comes to 170,300 um2 against the study's estimate of
174,787, and the level output to 43,417 against 43,896, so the two largest
gaps are closed. What remains above the estimate is spread thinly: buffers,
the multiplexers kept on counters and pointers (a counter gated by a test
enable would move in test mode), and the control around the arrays.

What limits the rest
--------------------

The whole design now stands at 924,552 um2 by unit against the study's
bottom-up estimate of 977,960 um2, which counts what the arithmetic needs.
Twenty percent (857,761 um2) would take arithmetic or storage out of the
function. The two forward transforms (244,026 um2) hold a 64-entry transpose
array each because both forms are evaluated at once. The inverse transform's
four lanes each form a full weighted sum because the reconstruction takes
four samples of a row a cycle, and a butterfly over columns would hold 64
output samples and add about 16 cycles of latency (run 019). The register
file holds only state that the interface defines. None of these was changed.

Checks
------

Every bench run passes at both sample rates in Verilator and in the
four-state simulator, with ``block_cycles`` 64.00, a turnaround of 496 and
477 cycles and a latency of 62 cycles, as before. The sign-off command's
lock, design, bench, mutants and coverage checks pass (coverage 1,104 of
1,104 lines and 378 of 378 branches; mutants 27 of 30 and 18 of 20).
``make formal`` proves every task at both rates. Each narrowed width has an
assertion that the bench checks in every run and a failing case:
``make bench-interval-fails`` (44-cycle interval), ``make
bench-entry-width-fails`` (one bit less in the ordinary transpose entries)
and ``make level-fit-fails`` (a level of 4096). The three new surviving
mutants of this RTL are covered in ``formal/README.rst``.
