Sign-off at two samples a cycle
===============================

The first layout of the block at ``SAMPLES_PER_CYCLE = 2`` with the
normalized quantizer (commit 12c03db) went from synthesis to GDS in under
three minutes (``make final``). The outline came from the synthesized cells
with scan twins (1,318,011 um2) and the SRAMs at 52% of the core less the
keep-out::

    floorplan: die 2312.16 x 1780.38 um, core 2304.48 x 1772.82 um, utilization 51.95%
    floorplan: two south pairs leave 3 x 214.08 um of openings (270.00 um needed),
               so both pairs stay on the south row

The width is 362 um over the 1950 um that the south row needs, so the macro
pairs and pin bands stay as in the first full pass and no island was needed.
Global routing ended with slack +0.495 ns at slow and hold +0.102 ns at fast
on estimated parasitics, and detailed routing with 0 violations.

``make signoff`` (22.7 minutes with 12 threads) then ran the sign-off command
and the own checks. Every check of the command passed except ``record``,
whose figures were those of the layout at four samples a cycle::

    PASS  slack        30 of 30 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    FAIL  record       15 of 18 items passed
            fail bench_mb_turnaround_cycles: 496, recorded as 477 (within 9.54)
            fail excepted_endpoints: 2432, recorded as 1854 (within 0.02)
            fail power_mw: 110.35, recorded as 133.69 (within 2.67)

Every own check passed: scan shift through all eight chains (1,470 flops in
the longest), the four-state reset check, hold cells 0.27% of the cell area,
utilization 52.14%, pins on their edges, an empty keep-out and no TopMetal2
in the GDS, and an ECO budget of 11 of 1,605 allowed changes (no hold
endpoint under 20 ps, 11 nets over 0.9 ns, the worst 1.092 ns).

=================================  ==================  ==================
figure                             run 007 (at 4)      run 010 (at 2)
=================================  ==================  ==================
setup slack, func, slow            +0.418 ns           +0.406 ns
setup slack, shift, slow           +1.975 ns           +1.278 ns
hold slack, fast                   +0.038 ns           +0.084 ns
IR drop                            0.09%               0.08%
power, workload run                133.7 mW            110.3 mW
logic cells after synthesis        66,779              66,597
standard-cell area, routed         1,319,003 um2       1,325,628 um2
die                                2307.84 x 1776.60   2312.16 x 1780.38
SRAM clock lead, slow              0.28 to 0.67 ns     0.42 to 0.51 ns
SRAM clock lead, fast              0.11 to 0.30 ns     0.17 to 0.20 ns
ECO budget used                    1 of 1,607          11 of 1,605
=================================  ==================  ==================

The figures must be recorded again (``signoff run --record``) on the commit
that is released, which run 011 does.
