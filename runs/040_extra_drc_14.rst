The kit's extra DRC rule sets on release 1.4
============================================

``make -j3 extra-drc EXTRA_DRC_THREADS=3`` ran the sign-off command's ``drc``
check with the kit's extra rule sets switched on, from a copy of each level's
configuration (``build/extra_drc/commercial.toml`` from ``cappadocia_rdo``,
``industrial.toml`` from ``cappadocia_rdo_eco`` and ``fast.toml`` from
``cappadocia_rdo_fast``, each with ``extra_rules = true``). It ran in the
build of release run 039, on that run's three GDS files
(``build/flow/final/final.gds``, ``build/eco/eco.gds`` and
``build/fast/eco/eco.gds`` of a clean clone of f35c40a), after the release run
had ended and with no sign-off run beside it, from 19:47 to 21:51 on 26
December. Each level ran three rule sets at a time, one core each; make
rebuilt nothing before the checks.

Result
------

Every set of every level ran to its end and found no marker, and the ``drc``
check passed on all three::

    PASS  drc          3 of 3 items passed, 7352 s     (cappadocia_rdo)
    PASS  drc          3 of 3 items passed, 7103 s     (cappadocia_rdo_eco)
    PASS  drc          3 of 3 items passed, 6359 s     (cappadocia_rdo_fast)
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The verdicts are ``SIGNOFF PARTIAL`` because only ``drc`` ran. The density
rules were not checked (``[decks] density`` is off), and the SRAM macros are
the kit's black boxes, not checked inside.

Time and memory of each set, from the rule decks' own logs (the time is the
deck's "completed in" figure; the memory is the largest of the figures that
the deck prints as it goes, not a sampled peak). The marker counts are the
items in each set's report database: none in any of the 27.

======================  ========  ========  ========  ========  ========  ========
rule set                time (s)  memory    time (s)  memory    time (s)  memory
                        comm.     comm.     ind.      ind.      160 MHz   160 MHz
                                  (MB)                (MB)                (MB)
======================  ========  ========  ========  ========  ========  ========
main deck, front end    371       3,111     366       3,111     366       3,166
main deck, back end     330       2,439     330       2,439     330       2,437
main deck, wells        562       2,192     554       2,103     537       2,088
extra set 0             5,375     4,825     5,366     4,828     4,967     4,866
extra set 1             749       1,397     755       1,398     719       1,363
extra set 2             726       1,605     717       1,605     718       1,588
extra set 3 (latch-up)  713       2,026     714       2,071     723       2,022
extra set 4 (latch-up)  7,160     2,593     6,910     2,405     6,168     2,539
extra set 5             366       2,895     362       2,895     370       2,904
======================  ========  ========  ========  ========  ========  ========

Extra set 4 again sets the run's length, at about two hours on one core. The
three levels side by side took about 33 GB of the machine's 47 GB at their
peak (``free``, sampled twice).

Older releases
--------------

Clean clones of the earlier releases were built, each in a build folder of
its own. Release 1.3's started at 21:22, beside the last half hour of extra
set 4; the others started after the rule sets had finished.

- e38da30 (release 1.3): ``make final``, the metal-only and industrial
  levels' ``.odb`` and ``.gds`` files and ``make fast-eco``, exit 0 in 531 s.
  Its synthesis netlist and its
  four routed DEFs (commercial, metal-only, industrial and speed grade) are
  byte for byte those of release run 030.
- e5bb3d4 (release 1.2): ``make final`` and the metal-only and industrial
  levels' ``.odb`` and ``.gds`` files, exit 0 in 278 s. Its three routed DEFs
  are byte for byte those of run 030's build, which run 030 had found equal to
  run 025's.
- 9d3c7f8 (release 1.1): ``make final``, exit 0 in 99 s, to its GDS. Its
  routed DEF is byte for byte the commercial DEF of run 030's build, which is
  release 1.1's layout.
- dccd655 (release 1.0): ``make final``, exit 0 in 152 s, to its GDS. No
  earlier DEF of release 1.0 was kept to compare with.

The three earlier rebuilds ran side by side. This record does not look into
why the four builds took so little time.
