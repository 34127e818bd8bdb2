The kit's extra DRC rule sets on release 1.2
============================================

``make -j2 extra-drc EXTRA_DRC_THREADS=3`` ran the sign-off command's ``drc``
check with the kit's extra rule sets switched on, from a copy of each release
1.2 revision's configuration (``build/extra_drc/commercial.toml`` from
``cappadocia_rdo_metal`` and ``industrial.toml`` from ``cappadocia_rdo_eco``),
on the GDS files of the record run 024. Each revision ran three rule sets at a
time, one core each, from 02:23 to 04:27 on 26 December, with no sign-off run
beside them. The release run 025 started after this one ended; its routed DEF
files are byte for byte those checked here.

Result
------

Every set found no marker on either revision, and the ``drc`` check passed on
both::

    PASS  drc          3 of 3 items passed, 7466 s
    SIGNOFF PARTIAL cappadocia_rdo_metal (not signed off): 1 passed; not run: lock, design, ...
    PASS  drc          3 of 3 items passed, 7346 s
    SIGNOFF PARTIAL cappadocia_rdo_eco (not signed off): 1 passed; not run: lock, design, ...

The verdict is PARTIAL because only ``drc`` ran. The density rules were not
checked (``[decks] density`` is off), and the SRAM macros are the kit's black
boxes, not checked inside.

Time and memory of each set, from the rule decks' own logs (the memory is the
largest of the figures that the deck prints as it goes, not a sampled peak):

======================  =======  ========  ========  ========  ========
rule set                markers  time (s)  memory    time (s)  memory
                                 comm.     comm.     ind.      ind.
                                           (MB)                (MB)
======================  =======  ========  ========  ========  ========
main deck, front end    0 / 0    397       3,098     394       3,101
main deck, back end     0 / 0    349       2,431     350       2,431
main deck, wells        0 / 0    569       2,082     567       2,152
extra set 0             0 / 0    5,594     4,918     5,595     4,823
extra set 1             0 / 0    750       1,395     744       1,393
extra set 2             0 / 0    747       1,602     747       1,602
extra set 3 (latch-up)  0 / 0    791       2,021     794       2,022
extra set 4 (latch-up)  0 / 0    7,262     2,585     7,139     2,400
extra set 5             0 / 0    387       2,881     392       2,881
======================  =======  ========  ========  ========  ========

Extra set 4 again sets the run's length, at about two hours on one core.

Extra set 4 on the release 1.1 GDS (run 023) did not finish, and it was not
run again. The commercial GDS of release 1.2, whose layers below Metal1 are
those of release 1.1, passed it here.
