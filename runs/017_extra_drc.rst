The kit's extra DRC rules on both revisions
===========================================

``make extra-drc EXTRA_DRC_THREADS=3`` ran the sign-off command's ``drc``
check with the kit's extra rule sets switched on, from a copy of each
revision's configuration (``build/extra_drc/commercial.toml`` and
``industrial.toml``), on the GDS files of release run 018 (the commercial
``final.gds`` and the industrial ``eco.gds``, whose DEFs were byte for byte
those of that run). Each revision ran three rule sets at a time, one core
each, with nothing else large beside them.

Two earlier starts were lost. The first ran beside the side-by-side sign-offs
of run 015 and the release run, and the kernel stopped its processes for lack
of memory (their OOM score had been raised on purpose, so that the sign-off
runs would be kept); the sets that had finished by then on the commercial GDS
(the main deck's front, back and wells parts and extra sets 1, 2, 3 and 5)
had found no marker.

Result
------

======================  ============  ============
rule set                commercial    industrial
======================  ============  ============
main deck, front end    0             0
main deck, back end     0             0
main deck, wells        0             0
extra set 1             0             0
extra set 2             0             0
extra set 3 (latch-up)  0             0
extra set 5 (slots,     0             0
metal fill)
extra set 0 (seal       0             0
ring, pSD, contacts,
NWell, npn, pads)
extra set 4 (latch-up)  0             0
======================  ============  ============

Every set found no marker on either revision, and the command's ``drc``
check passed on both::

    PASS  drc          3 of 3 items passed, 10041 s
    SIGNOFF PARTIAL commercial (not signed off): 1 passed; not run: lock, design, ...
    PASS  drc          3 of 3 items passed, 10086 s
    SIGNOFF PARTIAL cappadocia_rdo_eco (not signed off): 1 passed; not run: lock, design, ...

The verdict is PARTIAL because only ``drc`` ran. Extra set 0 took 2 hours
10 minutes on one core and extra set 4, the second half of the latch-up
rules, 2 hours 47 minutes, which sets the run's length. The density rules
were not checked (``[decks] density`` is off).

``make signoff`` leaves the extra rules out, as the command does at a release
of a block this size (run 018 notes it on both configurations).
