Record of the 160 MHz speed grade
=================================

The layout of run 028, after its ECO stage, was signed off whole and its
figures recorded (``signoff run signoff/cappadocia_rdo_fast.toml --record``,
17 minutes 57 seconds with 8 threads, nothing else large beside it)::

    SIGNOFF PASS cappadocia_rdo_fast: 30 passed; not applicable: rebuilt, levels, faults, record

A first whole run of the same layout, without ``--record``, had passed every
check but ``record``, which had no row for the grade yet. The three levels of
releases 1.1 and 1.2 keep the rows of run 024.

Figures
-------

==================================  ==================================
figure                              value
==================================  ==================================
setup at slow, functional           +0.228 ns
                                    (``u_inv_transform.beat_count[3]``
                                    to ``sum_odd[0][22]``)
setup at slow, shift                +0.958 ns
hold at fast, both modes            +0.071 ns
hold at slow                        +0.300 ns
worst transition at slow            0.886 ns (ECO figure sessions)
clock latency at slow               1.766 ns (release 1.2: 1.694 ns)
clock skew                          0.228 ns (release 1.2: 0.208 ns)
static IR drop                      0.08%
workload power, typical corner      89.2 mW at 160 MHz (release 1.2:
                                    80.0 mW at 143 MHz)
cells placed                        69,684, 1,174,942 um2
synthesis                           58,587 cells
timed endpoints                     47,994
DRC / LVS                           0 / pass
==================================  ==================================

The SRAM clock lead (``make fast-sram-lead``, with this run's parasitics)
was 0.446 to 0.547 ns at slow and 0.167 to 0.253 ns at fast.

Own checks
----------

``make fast-checks`` passed, with every failing case failing:

* hold cells 0.44% of the cell area, utilization 53.03%, pins on their
  sides, nothing in the keep-out or on TopMetal2;
* scan shift through the eight chains (1,279 flops in six of them, 1,274 in
  one and 294 in the AXI chain);
* the capture test: 528 of 528 enable faults observed, with 256 random and 7
  targeted patterns, in 83 s;
* the four-state reset check on release 1.2's RTL;
* the abstract against release 1.2's commercial one: 342 pins with 398
  shapes, 12 obstructions and the outline the same, and the copy with
  ``lvl_last`` moved one track fails.
