Extra DRC rule sets on release 1.5's GDS, run alone
====================================================

``make -j3 extra-drc EXTRA_DRC_THREADS=3`` ran again in run 043's build of
commit 6e98fb6 (the GDS files that run 045 used, equal to the release run's
record for record, the library and structure dates left out), this time with
no sign-off run beside it. Make rebuilt nothing first. It ran from 17:48 to
20:57 on 2026-12-27; ``.ci/run`` ran beside it for its last 12 minutes
(CI ran from 20:45 to 21:21). Each level ran three rule sets at a time, one core each, as
in run 040.

Result
------

The ``drc`` check failed on all three levels, on its ``run`` item: the
sign-off command stops a rule deck after 180 minutes, and extra sets 0 and 4
had not finished on any level by then::

    ERROR drc          2 of 3 items passed, 11286 s     (cappadocia_rdo)
    ERROR drc          2 of 3 items passed, 11298 s     (cappadocia_rdo_eco)
    ERROR drc          2 of 3 items passed, 11284 s     (cappadocia_rdo_fast)
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The two other items (``gds/wires``, ``gds/cells``: the GDS holds every shape
and cell of the database) passed on each level. So there is still no verdict
on the extra rules: a time-out is a failure of the check, not a pass, and
sets 0 and 4 wrote no report.

The seven sets that ended found no marker on any level. Times are each
deck's own "completed in" figure; memory is the largest figure that the deck
prints as it goes (MiB), not a sampled peak. Run 040's times on release 1.4
are beside them.

======================  ========  =====  ========  =====  ========  =====  ========
rule set                comm.     MiB    ind.      MiB    160 MHz   MiB    run 040
                        time (s)         time (s)         time (s)         comm. (s)
======================  ========  =====  ========  =====  ========  =====  ========
main deck, front end    934       3,161  905       3,165  925       3,103  371
main deck, back end     741       2,431  750       2,437  744       2,427  330
main deck, wells        1,245     2,169  1,255     2,101  1,220     2,154  562
extra set 0             --        --     --        --     --        --     5,375
extra set 1             2,219     1,397  2,207     1,398  2,068     1,362  749
extra set 2             2,058     1,602  2,057     1,602  2,107     1,582  726
extra set 3 (latch-up)  1,708     2,022  1,676     2,022  1,721     2,016  713
extra set 4 (latch-up)  --        --     --        --     --        --     7,160
extra set 5             916       2,890  938       2,891  926       2,895  366
======================  ========  =====  ========  =====  ========  =====  ========

Every set that ended took 2.2 to 3.0 times run 040's time. At that rate sets
0 and 4 would take about 3.5 to 4.5 and 4.5 to 6 hours, past the 180-minute
time-out; in run 040 set 4 ended 61 minutes before it. Run 045, stopped by
hand at 3 h 5 min, would have met the same time-out a few minutes later.

More jobs do not shorten a deck: a trial of ``--only drc -j 12`` on the speed
grade's copy started four sets at once, each still with one thread
(``threads=1`` on the deck's command line), and was stopped after ten minutes.
This run does not tell a slower machine from a layout that is slower to check;
run 047 compares the two releases' main decks side by side.

What changed
------------

``make extra-drc`` now writes ``patience = 3`` at the top of each level's copy
of the configuration (``EXTRA_DRC_PATIENCE``), the setting with which the
sign-off command lets each tool run three times its time-out, here 540
minutes a deck, and checks the copy with ``signoff validate`` before it runs.
Only ``drc`` runs from that copy. A whole run then takes up to about six hours
on this machine at its present speed, so it has to start early in a session.
Nothing in the design, the decks or the limits changed.
