Clock tree with a buffer distance
=================================

The first trial tree was built on the placed database of the first layout
(``build/flow/place/place.odb``) with ``clock_tree_synthesis
-sink_clustering_size 8 -distance_between_buffers 160``. The distance is the
least that the tree builder takes (40 rows). The SRAM clock pins were off the
net, so the tree served the registers alone.

The tree builder strung repeaters from the clock pin on the south edge up the
die, every 160 um, before it branched::

    [INFO CTS-0102]  Path depth 27 - 36
    [INFO CTS-0901]  Latency 2779.5 - 2904.2 ps, skew 124.7 ps, largest slew at a register 111.9 ps

A second trial without the distance gave a tree of 8 to 10 levels, and the
flow keeps that. Slacks below are from the slow corner with estimated wires,
before any repair.

===========================  ============  ============
figure                       distance      no distance
===========================  ============  ============
levels of the core tree      27 to 36      8 to 10
latency at slow (ns)         2.78 to 2.90  1.37 to 1.51
clock buffers (core clock)   3,425         1,854
setup WNS (ns)               -0.58         -0.67
hold WNS (ns)                -2.73         -1.30
===========================  ============  ============

Setup was not repaired in either trial, so the slacks only compare the trees.
The trees were not routed.
