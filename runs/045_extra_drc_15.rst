Extra DRC rule sets on release 1.5's GDS
========================================

``make -j3 extra-drc EXTRA_DRC_THREADS=3`` ran in run 043's build of commit
6e98fb6, whose three GDS files equal those of the release run (run 044)
record for record, the library and structure dates left out. Make rebuilt
nothing first. It started at 14:00 on 2026-12-27. CI ran beside it for 47
minutes, and run 044's own checks and views for the first hour.

It had not finished after 3 h 5 min, when this record was written: the
longest rule sets of each level were still running, so there is no verdict
of the ``drc`` check on any of the three levels.
