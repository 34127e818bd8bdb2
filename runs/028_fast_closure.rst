Closing the 160 MHz speed grade
===============================

Both changes that run 027's paths called for, in one run (commit 94c9df0),
then the ECO stage on the routed layout (commit 5cb4d60).

Changes
-------

* Setup repair after the tree and on global routes keeps 0.15 ns in hand
  (``setup_margin`` in ``flow/fast_settings.tcl``), for the select registers
  of the transforms and the multiply's first stage, which had the least slack
  after the tree. The 143 MHz grade keeps 0, and its routed DEF stayed byte for
  byte that of run 025.
* The placement density in the opening between the south macro pairs, up to
  40 um above the inner macros, is capped at 40% (``placement_caps``), so that
  the background-difference forward transform stays in the middle band.

Result
------

::

    cts: slow corner, setup WNS 0.384 ns TNS 0.000 ns, hold WNS 0.240 ns TNS 0.000 ns
    cts: fast corner, setup WNS 2.129 ns TNS 0.000 ns, hold WNS 0.101 ns TNS 0.000 ns
    groute: 0 gcell edges over the adjusted capacity
    groute: slow corner, setup WNS 0.301 ns TNS 0.000 ns, hold WNS 0.241 ns TNS 0.000 ns
    route: 0 router violations, 0 antenna violations

The path classes at slow, before and after:

=====================  ===============  ===============  ===============
class                  027 global       028 global       028 routed,
                       route            route            extracted
=====================  ===============  ===============  ===============
clock gate enables     +0.692           +0.983           +0.943
SRAM read              +0.438           +0.420           +0.447
SRAM write             +1.024           +0.908           +0.862
AXI4-Lite              +0.635           +0.691           +0.669
ports                  +1.396           +0.953           +0.883
multiply               +0.217           +0.347           +0.291
transpose              +0.746           +0.829           +0.769
other                  +0.177           +0.301           +0.228
=====================  ===============  ===============  ===============

The ports class fell because ``scan_out`` paths from the last flop of a chain
moved with the new placement; it stays far from failing.

``signoff run --only slack,electrical`` on the routed layout: setup +0.228 ns,
hold +0.071 ns, and ``electrical`` failed on three pins of one scan enable
net, ``scan_en_tree_3_0``, at 1.296 ns against 1.2 ns at slow, one of them an
antenna diode that the router had put on that net after repair.

ECO
---

The ECO stage of the industrial revision (``eco/eco.tcl``), run on the
grade's own constraints on the routed database (``make fast-eco``)::

    before: hold WNS 0.071 ns, 0 endpoints missed, 0 under 20 ps; worst slew 1.296 ns, 3 pins over a limit
    after transition: hold WNS 0.071 ns, 0 endpoints missed, 0 under 20 ps; worst slew 1.041 ns, 0 pins over a limit
    eco: 7 nets routed again, 3 of them in their old guides
    eco: 0 router violations, 0 antenna violations
    eco: 2 cells added, 2 resized, 0.01% of 69690 instances
    eco: done in 61 s

The session's own estimate after the repair (1.041 ns) is on placement
wires; on the routed result, in the figure sessions of one mode and corner
each, the worst transition is 0.886 ns at slow (``u_coef_ord.write_address[3]``),
and the scan enable net's 0.333 ns at fast.

``signoff run --only slack,electrical`` on the ECO's result passed both:
setup +0.228 ns, hold +0.071 ns. Own checks on it: hold cells 0.44% of
1,174,942 um2, utilization 53.03%, pins on their sides, nothing in the
keep-out and nothing on TopMetal2.
