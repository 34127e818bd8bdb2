First route
===========

The first pass through the new stages (``resize``, ``cts``, ``groute``,
``route``) ran on the netlist of commit 405cf5b and the routing adjustments of
placement (Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15). Detailed routing
took 14 s on 8 threads and ended with no violation.

Global routing left no edge over the real capacity, but 226 gcell edges over
the adjusted capacity, by 315 tracks::

    [INFO GRT-9010] 226 gcell edges exceed the adjusted capacity by 315 tracks; all have free tracks.

Nearly all of them are vertical and lie in the two middle openings, between
the source pair and the background-difference coefficient pair (x 900 to
1140 um, y 250 to 370 um) and between the prediction pair and the ordinary
coefficient pair (y 1400 to 1550 um). A typical edge::

    violation type: Vertical congestion
        comment: capacity:8 usage:14 congestion:6
        bbox = (1108.8000, 1533.6000) - (1116.0000, 1540.8000)

Only Metal2 and Metal4 run vertically, and neither crosses a macro, so every
wire between the middle band and a pair's pin edge passes an opening, where
Metal2 was held to 35% of its tracks.

==========================================  ===========
figure                                      value
==========================================  ===========
setup WNS at global route, slow (ns)        0.541
hold WNS at global route, fast (ns)         0.084
hold cells from the tree stage              478 (0.43%)
gcell edges over the adjusted capacity      226
router violations                           0
antenna violations after the route          0
==========================================  ===========

The SRAM clock lead was measured only with estimated wires in this run.
