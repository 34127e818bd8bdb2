run,date,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,notes
000_first_placement,2026-12-25,46bc59a,detailed placement,-0.220,-0.719,,43,,1067785,"ideal clocks, no repair; quantizer partial product and SAD sum fixed in the RTL next"
001_tree_buffer_distance,2026-12-25,405cf5b,clock tree (trial),-0.58,,-2.73,,,,"tree with a 160 um buffer distance: 36 levels and 2.9 ns latency at slow; slacks before any repair; distance dropped"
002_first_route,2026-12-25,405cf5b,detailed route,0.541,0.000,0.084,226,0,1317487,"global route slacks; 226 gcell edges over the adjusted capacity in the two middle openings, none over the real capacity"
003_opening_adjustment,2026-12-25,3d6c6e3,final,0.448,0.000,0.077,1634,0,,"capacity cut confined to the openings made the overflow worse; dropped for lower vertical adjustments"
004_first_signoff,2026-12-25,3d6c6e3,sign-off (stopped in DRC),0.475,0.000,0.095,0,0,,"sign-off slacks; name clash of the SRAM tap buffer and its net stopped the netlist checks; port buffers and scan-enable slew missing; DRC column is the router's, the decks were stopped"
005_second_signoff,2026-12-25,8fb2ab7,sign-off,0.469,0.000,0.042,0,0,1315445,"setup at slow and hold at fast, func; rtl and structure fail on RTL items; SRAM lead under 0.3 ns at fast; run stopped at 85 min with two extra DRC rule sets unfinished, DRC column counts the seven finished"
006_scan_enable_slew,2026-12-25,8fb2ab7,final (scratch build),0.464,0.000,0.099,0,0,,"global route slacks; case analysis lifted on scan_en during repair: pins over 0.9 ns at slow from 18 to 0 (nominal RC); not signed off"
007_third_signoff,2026-12-25,49c4482,sign-off,0.418,0.000,0.038,0,0,1319003,"all checks pass but record (no recorded figures yet); extra DRC rules left out; SRAM lead own check fails"
008_recorded_signoff,2026-12-25,49c4482,sign-off,0.418,0.000,0.038,0,0,1319003,"same layout as 007 with --record: SIGNOFF PASS from the command; SRAM lead own check still fails"
009_sizing,2026-12-25,b4face7,trial synthesis,-1.514,,,,,1072201,"SAMPLES_PER_CYCLE 2: 66,597 logic cells; 4: 72,409; default set to 2"
010_signoff_two_samples,2026-12-25,12c03db,sign-off,0.406,0.000,0.084,0,0,1325628,"SAMPLES_PER_CYCLE 2 with the normalized quantizer: every check passes but record, whose figures are the layout at 4"
011_release_signoff,2026-12-25,0b942fe,sign-off (clean checkout),0.406,0.000,0.084,0,0,1325628,"make signoff with --record from a clean clone: SIGNOFF PASS, every own check passes"
012_eco_trial,2026-12-25,7f0ec78,industrial ECO and its sign-off,0.406,0.000,0.064,0,0,,"8 cells added, 7 resized (0.02%); routed setup check and held-input slew repair added after the first two rounds; full sign-off passes all but record (figures not recorded)"
013_final_signoff,2026-12-25,775b593,sign-off (clean checkout),0.406,0.000,0.084,0,0,1325628,"make signoff from a clean clone, figures compared with the record: SIGNOFF PASS, every own check passes"
014_eco_groups,2026-12-25,5d79126,industrial ECO,0.406,0.000,0.064,0,0,,"figure sessions one mode and corner each (hold reconciled at 0.064 ns); SRAM and transpose groups kept; losses after routing recovered by sizing in place first; 8 added, 11 resized, 2 moved"
015_industrial_record,2026-12-25,846cf1d,sign-off of both revisions,0.406,0.000,0.064,0,0,1325730,"industrial --record run: SIGNOFF PASS at 60 ps and 0.9 ns after the two moved inverters were listed under frozen except; the first side-by-side run ran out of memory beside the extra DRC runs"
016_view_check,2026-12-25,dccd655,hand-off views,,,,,,,"63 of 63 items on each revision; abstract obstructed TopMetal2 and the keep-out, both fixed; arcs within 3.0 ps of the block's own timing"
017_extra_drc,2026-12-25,dccd655,extra DRC rule sets on both GDS,,,,,0,,"drc with the extra rule sets passed on both revisions, no marker in any set; 2 h 47 min on one core a set; two earlier starts stopped by the kernel for memory"
018_release,2026-12-25,dccd655,sign-off of both revisions and views (clean checkout),0.406,0.000,0.064,0,0,1325628,"make signoff with --release on both configurations: SIGNOFF PASS for cappadocia_rdo and cappadocia_rdo_eco, every own check passes; views 63 of 63 on each revision; hold column is the industrial revision (commercial +0.084)"
019_area_study,2026-12-25,dccd655,area study,-1.514,,,,,1072201,"bottom-up estimate by unit against synthesis at 2: inverse transform +48% (gather array, hold multiplexers), level output +38% (32-bit FIFO entries); 81,909 um2 of hold multiplexers on 4,702 load-enable bits; inverse arrays gated -47,015 um2; area goal within 0.1%"
020_area_recovery,2026-12-25,488d5be,trial synthesis at 2 and 4,-1.421,,,,,921780,"one inverse array, 15-bit ordinary transpose entries, clock gates on data groups, 13-bit levels, sign-bit rounding: 1,072,201 to 921,780 um2 at 2 (-14.0%), 986,015 at 4 (-13.2%); registers 10,580 to 9,242; every bench run passes at both rates"
021_layout_11,2026-12-25,e0cb131,sign-off of both revisions (--record),0.478,0.000,0.029,1,0,1161446,"die 2212.32 x 1701.00 um (3,763,156 um2); SIGNOFF PASS for both with every own check; hold column is the industrial revision (commercial +0.050); fixes on the way: reset synchronizers kept in synthesis, inverse entries per generate block, ECO groups without port paths; power 80.0 mW"
022_release_11,2026-12-25,9d3c7f8,sign-off of both revisions and views (clean checkout),0.478,0.000,0.029,1,0,1161446,"make signoff with --release on both configurations: SIGNOFF PASS for cappadocia_rdo and cappadocia_rdo_eco, every own check passes (1,791 s); views 63 of 63 on each revision; layout byte for byte as run 021; hold column is the industrial revision (commercial +0.050)"
023_extra_drc_11,2026-12-26,9d3c7f8,extra DRC rule sets on both GDS (partial),,,,,0,,"8 of 9 sets finished with no marker on each revision (main deck front, back and wells; extra sets 0, 1, 2, 3, 5); extra set 4 still running at the time of the record; a first start beside the release sign-offs lost a set to the kernel for memory"
024_metal_eco,2026-12-26,d1d34da,metal-only ECO and sign-off of three levels (--record),0.478,0.000,0.029,1,0,1161446,"one OR pin moved from test_mode to scan_en, 2 nets rerouted, masks Metal1-5 and Via2-4; SIGNOFF PASS for cappadocia_rdo_metal, cappadocia_rdo_eco and cappadocia_rdo; capture test 528 of 528 on both 1.2 revisions, 0 on 1.1; hold column is the industrial revision (commercial +0.050)"
025_release_12,2026-12-26,e5bb3d4,sign-off of three levels and views (clean checkout),0.478,0.000,0.029,1,0,1161446,"make signoff with --release: SIGNOFF PASS for cappadocia_rdo_metal, cappadocia_rdo_eco and cappadocia_rdo, every own check passes (4,347 s); capture test 528 of 528 on both release 1.2 revisions; views 63 of 63 on each; routed DEFs byte for byte as run 024; hold column is the industrial revision (commercial +0.050)"
026_extra_drc_12,2026-12-26,50f8ee9,extra DRC rule sets on both release 1.2 GDS,,,,,0,,"every set of the main deck and extra sets 0 to 5 found no marker on either revision; drc passed in 7466 s (commercial) and 7346 s (industrial), three sets at a time; largest deck memory 4.9 GB (extra set 0)"
027_fast_trial,2026-12-26,25909be,sign-off of slack and electrical (trial at 6.25 ns),0.148,0.000,0.046,7,0,1172505,"release 1.2's RTL at 6.25 ns in release 1.2's floorplan, no other change; placed -0.100 ns on 12 select-register endpoints with ideal clocks; +0.177 ns at global route; 7 gcell edges over at the south opening's mouth"
028_fast_closure,2026-12-26,5cb4d60,ECO and sign-off of slack and electrical,0.228,0.000,0.071,0,0,1174942,"setup repair keeps 0.15 ns after the tree, density capped at 40% in the south opening: +0.301 ns and no edge over at global route; ECO repaired 3 scan enable pins over 1.2 ns (2 cells added, 2 resized)"
029_fast_record,2026-12-26,d371049,sign-off of the speed grade (--record),0.228,0.000,0.071,0,0,1174942,"SIGNOFF PASS cappadocia_rdo_fast (30 passed); own checks pass: capture 528 of 528, scan shift, LEF equal to release 1.2; power 89.2 mW at 160 MHz, IR 0.08%"
030_release_13,2026-12-26,6217637,sign-off of four levels and views (clean checkout),0.228,0.000,0.071,0,0,1174942,"make signoff with --release: SIGNOFF PASS for cappadocia_rdo, cappadocia_rdo_metal, cappadocia_rdo_eco and cappadocia_rdo_fast, every own check passes (5,212 s); views 63 of 63 on three revisions at e38da30; release 1.2 DEFs byte for byte as run 025; figures are the speed grade's"
031_extra_drc_13,2026-12-26,e38da30,extra DRC rule sets on the speed grade GDS,,,,,0,,"every set of the main deck and extra sets 0 to 5 found no marker on the GDS of run 030; drc passed in 7477 s, three sets at a time; extra set 4 took 7283 s"
032_power_breakdown,2026-12-26,28299c3,workload power of release 1.2 commercial layout (typical),,,,,,,"80.04 mW against sign-off 79.98 (window from the end of reset); clock network 32.8 mW (register clock pins 20.0, tree 12.0, gates 0.8), SRAM 24.0 (22.5 by access count), logic 13.5, registers 9.8; winner path gate open in every cycle, 1,572 registers, 8.5 mW at clock pins"
033_tree_slew,2026-12-26,6cb7b77,clock tree stage (trial) on release 1.1 placement,0.581,0.000,0.100,,,1146657,"leaves aimed at 0.30 ns instead of the builder's 94 ps: 1,781 buffers against 1,887, clock group 12.3 against 15.6 mW (full clock activity), skew 187 against 119 ps, setup after the tree +0.581 against +0.631 ns; cts_max_slew 0.30 set"
034_power_first_layouts,2026-12-26,b226885,three release 1.4 layouts and sign-off of slack electrical clocks,0.193,0.000,0.042,2,,1185413,"workload power 62.51 mW with every first-plan gate, 65.56 mW after the gates whose enables the capture test could not observe were taken out (574 of 574 observed), 65.84 mW with the tree aimed at 0.18 ns after sign-off read 202 ps at typical against 150; speed grade +0.225/+0.026 ns"
035_area_and_port_buffer,2026-12-26,0917a6f,flow to GDS and sign-off of slack electrical clocks frozen,0.175,0.000,0.055,0,,1162368,"stitched placement 54.20% over the 54% check with the inverse array isolation, 53.70% without; s_axil_awaddr[4] met logic beside its buffer; nets kept untouched made the industrial ECO lose 5.6 ps on a transpose path, a second buffer after each repair passed"
036_record_first,2026-12-26,4db32be,sign-off with --record of three levels (superseded),0.262,0.000,0.051,0,0,1165990,"SIGNOFF PASS on all three levels, 65.80 mW on both 143 MHz revisions; make lef-check then found 323 pins moved by the new netlist, so the floorplan takes release 1.2's pins from a table and these figures are superseded by run 038"
037_eco_group_sizing,2026-12-26,1fd44bc,industrial ECO on release 1.4's layout,0.384,0.000,0.042,0,0,1170259,"ECO stopped after 3 rounds losing 6.3 ps on transpose paths: its sizing timed each endpoint's worst path from any startpoint; sized on the group's own paths with new routes at double spacing it recovered in one round (12 added, 10 resized, none moved)"
038_record_14,2026-12-26,1fd44bc,sign-off with --record of three levels,0.380,0.000,0.074,0,0,1170145,"SIGNOFF PASS for cappadocia_rdo (65.77 mW), cappadocia_rdo_eco (65.77 mW, hold +0.042 at 60 ps) and cappadocia_rdo_fast (74.07 mW at 160 MHz, setup +0.322); own checks pass: lockstep and X-injection lockstep, LEF equal to release 1.2, capture 574 of 574 on both revisions, proofs; breakdown 80.04 to 65.83 mW"
039_release_14,2026-12-26,f35c40a,sign-off of three levels with --release (clean checkout) and views,0.380,0.000,0.074,0,0,1170145,"make signoff --release: SIGNOFF PASS for cappadocia_rdo, cappadocia_rdo_eco and cappadocia_rdo_fast, every own check passes (5,340 s); DEFs byte for byte those of run 038; views 63 of 63 on three revisions; extra DRC not run"
040_extra_drc_14,2026-12-26,f35c40a,extra DRC rule sets on the release run's three GDS files; earlier releases rebuilt,,,,,0,,"make extra-drc on run 039's GDS: drc PASS on cappadocia_rdo, cappadocia_rdo_eco and cappadocia_rdo_fast, no marker in any of 27 rule set reports, longest set 7,160 s; clean clones of e38da30, e5bb3d4, 9d3c7f8 and dccd655 built to GDS; the routed DEFs of 1.3, 1.2 and 1.1 are byte for byte those of run 030's build"
041_record_15_first,2026-12-27,4d8e10e,sign-off of three levels with --record (clean checkout; superseded),0.270,0.000,0.059,0,0,1163453,"release 1.5's RTL: the locked bench fails 4 of 12 runs on the readies at the reset edge (open); with the readies gated by the bypassed reset crossings and sdc failed (commit 8008b64 gates with the synchronizer's last stage); then SIGNOFF OPEN for the commercial revision and frozen failed on the industrial one, whose ECO moved two resized cells (commit c687cf1 keeps them); not recorded"
042_record_15,2026-12-27,c687cf1,sign-off of three levels with --record (clean checkout) and views,0.270,0.000,0.059,0,0,1163453,"make signoff --record from a clean clone, 7,346 s: SIGNOFF OPEN for cappadocia_rdo, cappadocia_rdo_eco and cappadocia_rdo_fast, open only on the pending rows (bench, gatesim, coverage, mutants); every own check passes; power 65.32/65.32/74.11 mW; industrial hold +0.039 ns at 60 ps, ECO 7 added, 4 resized, none moved; views 61 of 63 on each revision"
043_record_15,2026-12-27,6e98fb6,sign-off of three levels with --record (clean checkout),0.270,0.000,0.059,0,0,1163453,"SIGNOFF PASS for cappadocia_rdo, cappadocia_rdo_eco and cappadocia_rdo_fast with the lock's new testbench; bench, gatesim, coverage and a mutant draw on release 1.5's RTL (the same four survivors); figures equal run 042's, runs/signoff.csv unchanged; own checks stopped after the SRAM lead report for memory; without the ready gates the testbench fails core_reset, resets, axil and protocol on the stream readies, and its AXI ready check fires in no run"
044_release_15,2026-12-27,6e98fb6,sign-off of three levels with --release (clean checkout) and views,0.270,0.000,0.059,0,0,1163453,"SIGNOFF PASS for cappadocia_rdo and cappadocia_rdo_fast in make signoff --release; the industrial sign-off was ended by the out-of-memory killer beside run 043 and passed (SIGNOFF PASS) when run again alone in the same build; every own check passes; DEFs byte for byte and GDS record for record those of run 043; views 63 of 63 on three revisions, every arc within -0.4 to +3.3 ps"
045_extra_drc_15,2026-12-27,6e98fb6,extra DRC rule sets on the three GDS files (not finished),,,,,,,"make -j3 extra-drc in run 043's build, GDS equal to run 044's; not finished after 3 h 5 min, no verdict"
046_extra_drc_15,2026-12-27,6e98fb6,extra DRC rule sets on the three GDS files (time-out),,,,,,,"make -j3 extra-drc alone in run 043's build; drc failed on its run item on each level: extra sets 0 and 4 stopped by the 180-minute deck time-out; the other seven sets found no marker; every set 2.2 to 3.0 times slower than run 040; make extra-drc now sets patience = 3"
047_drc_speed,2026-12-27,6e98fb6 and f35c40a,main DRC decks on release 1.4 and 1.5 GDS side by side,,,,,,,"drc passed on both; release 1.4 front/back/wells 910/672/1213 s and release 1.5 924/817/1029 s, against 366-371/330/537-562 s in run 040: the machine is slower, not the layout"
