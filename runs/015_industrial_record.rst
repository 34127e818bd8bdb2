Both revisions signed off, industrial figures recorded
======================================================

``make signoff SIGNOFF_ECO_FLAGS=--record`` ran on the incremental build of
commit 44f2edf, with the industrial configuration now including its own limits
file. The two sign-off runs started side by side with 7 threads each, while
the kit's extra DRC rule sets ran on both GDS files and the hand-off views were
written. At 12:16 the machine ran out of memory (48.3 of 48.3 GB) and the
kernel stopped the industrial sign-off; the commercial one went on::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cappadocia_rdo: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check of the commercial revision passed as in run 013. The
industrial revision's own checks (scan shift through its eight chains, hold
cells 0.27%, utilization 52.14%, pin sides, keep-out and TopMetal2, the ECO's
change check and record, each failing case) passed on the ECO result of that
time.

The industrial sign-off, run again alone, failed ``frozen``::

    fail placement: 4 changes: _071061_ (was 1026.72 1254.96 MX, is 1023.84 1251.18 R0), ...

These were the four gates that the ECO had made larger after routing and the
placer had moved to legalize. The ECO now prefers a gate that fits in place
(run 014), which left two moved inverters, listed under ``[frozen] except``.
A run of ``frozen`` alone then passed (``frozen.except allows 2 changes``), and
``signoff run signoff/cappadocia_rdo_eco.toml --record`` on commit 846cf1d
ended::

    PASS  equiv        6 of 6 items passed, 204 s
    PASS  electrical   19 of 19 items passed, 454 s
    PASS  slack        30 of 30 items passed, 462 s
    PASS  frozen       8 of 8 items passed, 476 s
    PASS  sdc          23 of 23 items passed, 700 s
    PASS  drc          3 of 3 items passed, 1492 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cappadocia_rdo_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Limits that the industrial run read
-----------------------------------

The ``electrical`` items give the 0.9 ns limit, and the ``sdc`` items and the
timing scripts the 60 ps of hold uncertainty, in both modes::

    slew/func/slow_1p08V_125C   0 pins over; worst u_fwd_bd.out_tag[1]$_DFF_P_/D 0.8547 ns (at most 0.9)
    slew/shift/slow_1p08V_125C  0 pins over; worst u_fwd_bd.out_tag[1]$_DFF_P_/D 0.8547 ns (at most 0.9)
    uncertainty/func            holds at 3 corners
    uncertainty/shift           holds at 3 corners

    timing/func/fast_1p32V_m40C/effective.sdc:   set_clock_uncertainty -hold 0.060000 core_clk
    timing/func/fast_1p32V_m40C/effective.sdc:   set_clock_uncertainty -hold 0.060000 axil_clk
    timing/shift/fast_1p32V_m40C/effective.sdc:  set_clock_uncertainty -hold 0.060000 scan_clk
    timing/shift/fast_1p32V_m40C/effective.sdc:  set_clock_uncertainty -hold 0.060000 scan_axil_clk

The commercial run reads ``(at most 1.2)`` in the same items.

Figures
-------

=====================================  ============  ============
figure                                 commercial    industrial
=====================================  ============  ============
setup at slow, func (ns)               +0.406        +0.406
setup at slow, shift (ns)              +1.278        +1.445
hold at fast, both modes (ns)          +0.084        +0.064
worst transition at slow (ns)          1.092         0.855
static IR drop                         0.08%         0.08%
power, workload (mW)                   110.3         110.3
cells added / resized / moved          n/a           8 / 11 / 2
nets routed again                      n/a           60
=====================================  ============  ============

The sign-off command counts 60 nets routed again where the ECO counts 39: the
command counts every net whose wires differ from the commercial layout, and
the router also moved wires of nets next to the ones it routed. The
industrial hold slack, 0.063909 ns at the fast corner from
``u_fwd_ord.g_line[5].g_entry[5].value[7]`` to the scan input of
``u_fwd_ord.g_line[3].g_entry[6].value[4]``, is exactly what the ECO's figure
session reads for the same path.

The two sign-offs side by side with both extra DRC runs beside them needed
more than the machine's 48 GB, so nothing else large may run beside
``make signoff``.
