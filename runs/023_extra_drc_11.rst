The kit's extra DRC rules on release 1.1
========================================

``make -j2 extra-drc EXTRA_DRC_THREADS=3`` ran the sign-off command's ``drc``
check with the kit's extra rule sets switched on, from a copy of each
revision's configuration, on the GDS files of the release run (run 022,
commit 9d3c7f8): the commercial ``final.gds`` and the industrial
``eco.gds``. Each revision ran three rule sets at a time, one core each.

A first start beside the release run's two sign-offs ran the machine out of
memory, and the kernel stopped the industrial run's ``extra0`` set, whose
OOM score had been raised so that the sign-off runs would be kept. That start
was abandoned, and the run below began after the release run's sign-offs had
ended.

Result
------

======================  ============  ============
rule set                commercial    industrial
======================  ============  ============
main deck, front end    0             0
main deck, back end     0             0
main deck, wells        0             0
extra set 0             0             0
extra set 1             0             0
extra set 2             0             0
extra set 3             0             0
extra set 4             running       running
extra set 5             0             0
======================  ============  ============

Eight of the nine sets finished on each revision with no marker. Extra set 0
took 90 minutes of one core (5,401 s commercial, 5,417 s industrial, 4.9 GB
each). Extra set 4 had run for 100 minutes of one core on each revision and
was still running when this record was written, so the command's ``drc``
check with the extra sets has not yet given its verdict on release 1.1, and
this record says nothing of set 4. On release 1.0 every set, set 4 included,
passed with no marker (run 017).
