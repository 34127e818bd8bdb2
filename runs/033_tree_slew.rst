Clock tree slew aim
===================

The power breakdown of release 1.2 (run 032) put 12.0 mW in the clock tree's
1,962 buffers, more than a third of it in ``buf_8`` and ``buf_16``. The tree
stage's log gives the reason::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 93.6 ps at
    the registers (the libraries' pace and -load_ratio; -max_slew sets another) and drive 8
    pin(s) at most (-sink_clustering_size).

A 94 ps edge at every register clock pin is far sharper than timing needs, and
the fanout limit of 8 already fixes the number of leaves. The tree stage ran
(``flow/clock_tree.tcl``, with the tree builder's ``-max_slew`` now taken from
the setting ``cts_max_slew``) on release 1.1's repaired placement
(``build/flow/resize/resize.odb``, the netlist of release 1.2 but for its
metal-only change), once with the builder's own aim and once each at 0.20,
0.30 and 0.45 ns, and read the tree, the slacks after hold repair and the
clock group of OpenSTA's ``report_power`` at the typical corner with wires
estimated from placement. That report gives every clock net the clock's full
activity, so its figures compare trees and do not predict the workload's
power.

==================  =======  ==========  =========  ==========  =========  ===========
aim at the leaves   buffers  skew (ps)   wire (mm)  setup slow  hold fast  clock group
==================  =======  ==========  =========  ==========  =========  ===========
own (94 ps)         1,887    119         421        +0.631 ns   +0.100 ns  15.6 mW
0.20 ns             1,872    218         443        +0.649 ns   +0.100 ns  12.9 mW
0.30 ns             1,781    187         436        +0.581 ns   +0.100 ns  12.3 mW
0.45 ns             1,767    225         445        +0.463 ns   +0.100 ns  12.1 mW
==================  =======  ==========  =========  ==========  =========  ===========

The figures are for ``clk``; the setup and hold columns are the stage's own
report after its hold repair (353, 393, 361 and 409 cells). The gain is in the
buffers' size more than their number: the cell area fell from 1,158,353 to
1,146,657 um2 at 0.30 ns. Below 0.30 ns the tree costs more power, and above
it setup falls faster than the power, so the 143 MHz flow sets
``cts_max_slew`` to 0.30 ns.

A cap on the span of a leaf cluster (``-sink_clustering_max_diameter`` 30, 60
and 120 um at 0.30 ns) raised the buffers to 6,175, 5,033 and 3,608 and the
wire to 525, 504 and 499 mm, with the clock group at 15.3, 13.8 and 12.0 mW,
so the builder's own clustering stays.

The slower edges raise the internal power of a register clock pin by about 3%
(the Liberty tables of ``sg13g2_sdfrbpq_1`` from 0.097 to 0.33 ns), about 0.4
mW on release 1.2's 20 mW at the clock pins. The breakdown of the first
layout of release 1.4 (run 034) measures the tree with the workload's
activity.
