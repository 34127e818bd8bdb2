Main DRC decks on release 1.4 and release 1.5, side by side
===========================================================

Run 046 found every extra rule set 2.2 to 3.0 times slower on release 1.5's
GDS than run 040 had found it on release 1.4's. This run tells the two
possible causes apart: a slower machine, or a layout that is slower to check.

Release 1.4's commercial layout was rebuilt from a clean clone of f35c40a
(``make build/flow/final/final.gds``, 214 s). Then ``signoff run
signoff/cappadocia_rdo.toml --only drc -j 3`` ran on that GDS and, at the same
time, on release 1.5's commercial GDS in run 043's build of 6e98fb6, from
21:32 to 22:11 on 2026-12-27, each with its own ``--out``. Only the main deck
runs there (``extra_rules`` is false). ``.ci/run`` ran beside both.

Both passed (``PASS drc 3 of 3 items passed``, 2,030 s on release 1.4 and
2,319 s on release 1.5). Each deck's own "completed in" figure:

======================  ===========  ===========  ================
main deck               release 1.4  release 1.5  run 040 (1.4),
                        (s)          (s)          three levels (s)
======================  ===========  ===========  ================
front end               910          924          366 to 371
back end                672          817          330
wells                   1,213        1,029        537 to 562
======================  ===========  ===========  ================

Release 1.4's own layout now takes 2.0 to 2.5 times as long as in run 040,
about as much as release 1.5's. So the slowdown of run 046 comes from the
machine, not from release 1.5's layout; the layout adds at most a fifth to
one deck (back end) and takes a sixth off another (wells). The machine's
speed was not measured by any other means. The rebuilt release 1.4 DEF was
not compared with run 039's, whose build no longer exists.

At the main decks' ratio of 2.0 to 2.5, extra sets 0 and 4 need about 3 to 3.7
and 4 to 5 hours on this machine now, which is why ``make extra-drc`` now sets a
patience of 3 (run 046).
