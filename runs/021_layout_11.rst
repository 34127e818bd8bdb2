Layout and sign-off of release 1.1
==================================

The RTL of the area recovery (run 020) went through the flow with no change
to its scripts or settings. The floorplan stage sized the outline from the
new cell area, so the die shrank from 2312.16 x 1780.38 um to 2212.32 x
1701.00 um (the arithmetic is under *Floorplan* in the specification). The
eight macros keep their pairs, rows, orientations and 80 um channels, and the
pin bands keep their edges and order, only closer together. The south row
still holds both pairs, with openings of 3 x 180.48 um against the 270 um
that their traffic needs::

    floorplan: cells 1138402 um2 (9242 flops as scan flops), macros 770133 um2
    floorplan: die 2212.32 x 1701.00 um, core 2204.64 x 1693.44 um, utilization 52.03%
    floorplan: two south pairs leave 3 x 180.48 um of openings (270.00 um needed),
               so both pairs stay on the south row

At global routing one gcell edge was over its adjusted capacity, against none
in release 1.0, and detailed routing ended with no violation. The congestion
report puts that edge at (878, 1339) um, in the channel of the north
prediction pair, with 21 tracks used of 20: gated clock nets of the new
groups beside the pair's capture registers (``u_pred_bd_ram.b_read_data``). The layout
picture shows the background-difference forward transform, which sat at the
east edge in 1.0, now in the middle of the lower band between its
coefficient pair and the level output, and the inverse transform west of the
centre beside the reconstruction as before. Setup after global routing was
+0.537 ns at the slow corner and hold +0.098 ns at the fast corner on
estimated parasitics.

Faults found on the way
-----------------------

Three runs of ``make signoff`` were needed. Each fault is a review row.

* The first run failed ``crossings``: in the functional mode ``rst_n``
  reached 927 endpoints, the winner path's clock gate among them. Synthesis
  had merged the reset synchronizer's scan bypass into the new gate enables
  that take the reset, and left a redundant term of the raw reset beside the
  second stage (``sg13g2_a21o_2`` with ``stage2`` and ``rst_n``). Synthesis
  now keeps both synchronizers' cells as written (DR-47).
* The same run failed ``rtl``: the inverse transform's entries, written as
  one array from 64 gated clocks, read as a memory that the command's RTL
  reader could not map. Each entry now keeps its register in its own generate
  block, as the forward transforms do.
* The ECO then stopped on a ``scan_out`` path from a transpose entry whose
  slack fell by 24 ps only because its budget's reference register changed
  with the repair. Its groups now hold register and SRAM paths (DR-48), and an
  earlier fault of the same groups, which no longer found the inverse
  transform's registers, is DR-46.

Each change of the netlist moved other cells in the ECO, and the industrial
configuration's ``[frozen] except`` list follows the final result (five
resized cells, moved 0.48 to 3.78 um to legalize).

Result
------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_ECO_FLAGS=--record`` on commit
e0cb131 (22 minutes 46 seconds) printed::

    SIGNOFF PASS cappadocia_rdo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cappadocia_rdo_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and every own check passed on both revisions (scan shift through every
chain, the four-state reset check and its two failing cases, hold cells,
utilization, pin sides, keep-out and TopMetal2, ECO budget, SRAM lead, the
ECO's change check and record).

=============================  ==============  ==============  ==============
figure                         1.0 (run 018)   1.1 commercial  1.1 industrial
=============================  ==============  ==============  ==============
setup at slow, functional      +0.406 ns       +0.478 ns       +0.478 ns
setup at slow, shift           +1.278 ns       +1.078 ns       +1.079 ns
hold at fast                   +0.084 ns       +0.050 ns       +0.029 ns
                                               (40 ps)         (60 ps)
worst transition, slow         1.092 ns        1.038 ns        0.855 ns
static IR drop                 0.08%           0.10%           0.10%
workload power, typical        110.3 mW        80.0 mW         80.0 mW
die area                       4,116,523 um2   3,763,156 um2   3,763,156 um2
standard cells placed          1,325,628 um2   1,161,446 um2   1,161,539 um2
utilization less keep-out      52.14%          52.66%          52.67%
hold cells                     0.27%           0.39%           0.39%
wire length                    4.45 m          4.06 m          4.06 m
DRC / LVS                      0 / pass        0 / pass        0 / pass
=============================  ==============  ==============  ==============

The 1.0 column is the commercial revision but for the industrial hold,
transition and ECO figures, which are in the README. The ECO added 8 cells
and resized 13 of 68,449 instances (0.03%). Workload power fell by 27%.
Release 1.0 recorded no breakdown of its power, so how much of the fall the
new clock gates give is not measured. The worst transition of the commercial revision is on
the shared scan and test enable of the inverse transform's 64 entry gates.
