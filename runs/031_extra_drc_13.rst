Extra DRC rule sets on the speed grade
======================================

``make extra-drc-fast`` ran the kit's extra DRC rule sets on the speed
grade's GDS of release run 030 (``build/fast/eco/eco.gds`` of that build,
whose DEF is byte for byte run 029's), after the release run had ended and
with no sign-off run beside it. It runs the sign-off command's ``drc`` check
on a copy of ``signoff/cappadocia_rdo_fast.toml`` with ``extra_rules = true``,
three sets at a time::

    PASS  drc          3 of 3 items passed, 7477 s
    note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    note: density was not checked

Time and memory of each set, from the rule decks' own logs (the memory is the
largest of the figures that the deck prints as it goes, not a sampled peak):

======================  =======  ========  ========
rule set                markers  time (s)  memory
                                           (MB)
======================  =======  ========  ========
main deck, front end    0        373       3,092
main deck, back end     0        344       2,429
main deck, wells        0        568       2,077
extra set 0             0        5,480     4,631
extra set 1             0        748       1,359
extra set 2             0        816       1,578
extra set 3 (latch-up)  0        796       2,010
extra set 4 (latch-up)  0        7,283     2,581
extra set 5             0        399       2,880
======================  =======  ========  ========

Every set ran to its end and found no marker. Density is not checked
(``[decks] density`` is off), and the SRAM macros are the kit's black boxes.
