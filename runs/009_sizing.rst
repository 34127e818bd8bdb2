Sizing at two and four samples a cycle
======================================

The first full pass closed at ``SAMPLES_PER_CYCLE = 4`` with 66,779 logic
cells, twice the planned 33,000, and the value 2 had not been built. With the
forward path at 2 and the normalized quantizer both in the RTL (commit
b4face7), ``make trial-synth`` synthesized each value with the flow's
settings, once flat for the totals and once with the modules kept apart for
the cells by unit. Logic was still optimised across the module borders in the
second run, and its totals agree with the flat ones to within 0.3%.

======================  ==============  ==============
flat synthesis          at 4            at 2
======================  ==============  ==============
logic cells             72,409          66,597
buffers and ties        2,941           2,679
registers               10,727          10,580
standard-cell area      1,136,029 um2   1,072,201 um2
worst slack, estimate   -1.406 ns       -1.514 ns
======================  ==============  ==============

The slack is the synthesis estimate with ideal clocks and wires by fanout,
before any repair; the first full pass closed from -1.54 ns at this stage.

By unit, with cells counted without buffers and ties and area including them:

====================  ======  ======  =========  ======  ======  =========
unit                  cells   flops   area um2   cells   flops   area um2
                      at 4    at 4    at 4       at 2    at 2    at 2
====================  ======  ======  =========  ======  ======  =========
rdo_fwd_transform     15,164   2,746    259,349  13,801   2,840    248,023
rdo_rd_estimate       14,530     808    173,330  10,249     628    124,530
rdo_cand_intake        1,243     367     26,536   1,304     368     27,281
rdo_coef_store           146     146      7,152      88      84      4,151
rdo_quant              6,467     588     86,494   6,526     588     86,521
rdo_dequant            5,115     285     61,932   5,082     285     61,643
rdo_inv_transform     16,107   2,542    258,276  16,129   2,542    258,764
rdo_recon              3,039     857     63,671   3,069     857     64,539
rdo_decision           1,505     262     24,527   1,507     262     24,415
rdo_level_out          3,832     608     62,381   3,631     608     60,731
rdo_axil_regs          2,997     794     61,357   2,969     794     60,585
the rest               2,264     724     53,831   2,242     724     53,616
====================  ======  ======  =========  ======  ======  =========

The two forward transforms and the two estimators are the only units that
change, as planned. The estimators shrink by 30%, since their squares,
weights and threshold compares halve. The transforms shrink by only 9%: the
two 64-entry transpose arrays with their per-entry clock gates and the
column read multiplexers keep their size, and at 2 the row pass gains a
third holding register and a register on its outputs, which drive twice as
many array entries. The winner path (quantizer to reconstruction, 34,400
cells) is the same at both values and is now the larger half of the design.

The default became 2, the value nearer 33,000 (66,597 against 72,409 logic
cells, 2.0 and 2.2 times the plan). Nothing was added or removed to reach a
number. At 2 the bench gives ``block_cycles`` 64.00, a macroblock turnaround
of 496 cycles (477 at 4, bound 500) and a latency of 62 cycles from decision
to the last reconstruction beat (bound 76); every run passes at both values.

The position normalization itself cost about 5,600 logic cells at 4 (66,779
before, 72,409 after), of which 4,200 are the class weights and tables of the
two estimators and 1,150 the table lookup of the settings copy in the register
file.
