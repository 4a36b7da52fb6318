run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
hiz_slice_synth_1,5d93502,synthesis,,,,,,7987.7,17354
hiz_slice_place_1,5d93502,detailed placement,60.4,0.0,22.0,,,8558,18928
hiz_slice_regions_lanes,5d93502 with lane regions,detailed placement,20.2,0.0,,,,8573,19016
hiz_slice_regions_south,5d93502 with a south region,detailed placement,32.8,0.0,,,,8558,18797
hiz_slice_regions_both,5d93502 with both,detailed placement,-80.2,-528.8,,,,8807,22991
hiz_top_synth_1,7bcef66,synthesis,,,,,,4832.9,32752
hiz_top_synth_2,7bcef66 with later RTL edits,synthesis,,,,,,4602.6,29065
hiz_top_synth_3,94eb487,synthesis,,,,,,4424.3,27148
hiz_top_floorplan_1,f55483a before the slice-grid halo,floorplan (failed),,,,,,,
hiz_top_place_1,d30fabb,detailed placement,26.2,0.0,,,,5078,
hiz_top_place_2,8857577,detailed placement,-24.2,-24.2,,,,5075,33236
hiz_top_place_3,c2275fa with the slice flow's floorplan,detailed placement,41.9,0.0,,,,5085,33347
hiz_slice_grid,b741ba8,detailed placement,60.4,0.0,22.0,1,,8558,18928
hiz_slice_cts_1,27f53c6,clock tree,32.4,0.0,10.0,,,8618,21113
hiz_slice_route_1,27f53c6,detailed route,33.7,0.0,9.6,0,6,8625,21172
hiz_slice_route_gap,27f53c6 with 96 nm between stacked banks,detailed route,21.8,0.0,10.8,0,0,,21049
hiz_slice_signoff_timing_1,c846567,sign-off timing,31.9,0.0,4.2,0,6,,
hiz_slice_signoff_timing_2,27f53c6,sign-off timing,39.6,0.0,7.6,0,6,8625,21172
hiz_slice_signoff_full_1,27f53c6,sign-off (whole),39.6,0.0,7.6,0,6,8625,21172
function_1,d0fa042,function checks (bench and mutants),,,,,,,
hiz_slice_hold_margin,edfa33c with a hold margin of 15 ps,sign-off timing,37.4,0.0,9.5,0,6,8628,21202
hiz_slice_signoff_full_2,f07943b,sign-off (whole),37.4,0.0,9.5,0,6,8628,21202
hiz_slice_bank_gap,cf0aa23,sign-off timing and layout,30.8,0.0,12.4,0,0,,
own_checks_1,0ed6a65 on the top of 00:18:57,flat timing of both levels,22.5,0.0,10.4,,,,
hiz_top_route_1,470a51b,detailed route (failed),,,,5,,,
hiz_top_route_2,470a51b with the slices and M4 tracks moved,detailed route,50.6,0.0,11.3,5,757,,
hiz_top_route_3,30ce339,detailed route,71.8,0.0,11.2,5,71,5655,38885
hiz_top_route_4,2423266,detailed route,42.2,0.0,10.5,5,68,,
hiz_top_signoff_timing_1,da14815,sign-off timing (stopped before clocks),52.8,0.0,9.0,5,68,,
hiz_top_cts_1,0a6afbd,clock tree,13.1,0.0,10.3,,,5544,37914
hiz_top_route_5,0a6afbd,detailed route,29.5,0.0,10.4,0,68,5694,38854
hiz_top_signoff_timing_2,0a6afbd,sign-off timing,35.4,0.0,10.0,0,68,5694,38854
hiz_top_route_6,31da372,detailed route,29.8,0.0,11.5,0,0,5676.3,39990
hiz_top_grid_1,7ec7e87,detailed route,30.0,0.0,11.4,0,1,,
hiz_slice_signoff_full_3,b9d6f60,sign-off (whole),43.8,0.0,7.1,0,0,2938.9,19308
hiz_top_signoff_full_1,b9d6f60,sign-off (whole),10.4,0.0,10.9,0,9,,43440
hiz_top_grid_2,505e0be,sign-off grid and wiring,30.0,0.0,11.4,0,0,,
hiz_top_grid_3,a4d073d,"sign-off grid, drop, slack, routing, LVS, electrical, macros",60.9,0.0,5.9,0,0,,
signoff_release_1,e526ed2,make signoff from a clean checkout (top),60.9,0.0,5.9,0,0,5678.8,38751
signoff_release_2,4db50ba,make signoff from a clean checkout (top),16.7,0.0,10.3,0,0,5828.2,41261
flat_timing_2,fc93675,flat timing of both final netlists (own check),24.2,0.0,3.1,,,,
signoff_release_3,0e70bd7,make signoff from a clean checkout (top),76.3,0.0,10.6,0,0,,42196
drc_retry_1,40646f1,signoff drc alone on both levels (version 1.6d),,,,,640,,
signoff_release_4,82c853c,make signoff from a clean checkout (top),76.3,0.0,10.6,0,0,,42196
bench_seeds_1,82c853c,testbench seed sweep on the RTL (160 runs; mixed seed 16 fails),,,,,,,
bench_seeds_2,6999890,testbench seed sweep with the exact drain bound (14 of 160 fail on 1.0 and on 1.1),,,,,,,
eco_drain_1,844e9d1,"drain ECO on the routed 1.0 top and its sign-off in parts (2 cells added, 9 nets rerouted)",76.3,0.0,10.6,0,,,42198
mutant_survivors_2,35e8015,proofs of the surviving mutants (make formal),,,,,,,
signoff_release_5,1f22f78,make signoff from a clean checkout (changed top of release 1.1),76.3,0.0,10.6,0,640,,42198
eco_drain_2,2c4598a,"drain ECO second build on the routed 1.0 top and its sign-off in parts (7 cells added, 26 nets rerouted)",76.3,0.0,12.1,0,,,
signoff_release_6,a8d26a2,make signoff from a clean checkout (changed top of release 1.1 second build),76.3,0.0,12.1,0,640,,42203
power_breakdown_1,4f1b93a,workload power by rail unit and kind from the sign-off of signoff_release_6 (make power-breakdown),,,,,,,
inserted_cells_1,185ee01,census of the cells added after synthesis on the release 1.1 layouts of signoff_release_6,,,,,,,42196
inserted_cells_1_top_cts,185ee01,top clock tree up to its repair calls from the release place.odb (1178 hold endpoints),-236.3,,-50.8,,,,
inserted_cells_1_top_route,185ee01,top global route up to its hold repair from the release cts.odb,60.7,,0.8,,,,
inserted_cells_1_slice_cts,185ee01,slice clock tree up to its repair calls from the release place.odb,33.6,,-2.7,,,,
inserted_cells_1_port_gates_2,185ee01,top tree and global route repair with port gates fed two buffers nearer the root (5242 hold buffers),1.8,,10.3,,,,
link_storage_1,185ee01,link storage occupancy (170 runs) and proofs (make formal-links-1.2),,,,,,,
top_hold_1_base,26384b5,release 1.2 top final with the release 1.1 scripts (7581 hold buffers),36.7,0.0,25.9,,,,42494
top_hold_1_early,26384b5,release 1.2 top final with port gates 35 ps early and hold padding below the margin at global route (3755 hold buffers),42.6,0.0,12.4,,,,38320
top_hold_1_both,26384b5,release 1.2 top final with port gates 35 ps early and hold padding below the margin at both repairs (3555 hold buffers),48.6,0.0,15.7,,,,37712
top_hold_1_lead40,26384b5,release 1.2 top final as top_hold_1_both with a 40 ps lead (3571 hold buffers),46.2,0.0,16.1,,,,38558
layout_1_2_1_gates_all,9eea46b,release 1.2 top final with every clock gate (the top's register gates moved the mean arrival; query input setup miss),-10.7,-10.7,9.5,,,,37731
layout_1_2_1_top_gates_out,9eea46b,release 1.2 top final with the macro gates and without the top's register gates,21.4,0.0,4.0,,,,37746
layout_1_2_1_banks_at_mean,f533bbd,release 1.2 slice and top final with each gated bank fed at the mean register arrival and the hold ECO at 12 ps (slice hold buffers 489),14.5,0.0,13.2,,,,37936
signoff_1_2_slice_1,f533bbd,sign-off of the 1.2 slice (OPEN on the DRC tool row alone),55.9,0.0,12.5,0,14,,11509
signoff_release_7,21d5ac4,make signoff from a clean checkout (release 1.2; slice OPEN on DRC tool row; top OPEN on mutants DRC and levels),12.3,0.0,10.2,0,668,155689,38093
flat_timing_3,bcb63c1,flat timing of both levels on the layouts of signoff_release_7 with each arc read from its table (func_off slow -184.8 ps under the layout tool's joint-input delay),0.8,0.0,9.8,,,,
hold_trim_1,a804f20,release 1.2 top final with the hold trim (47 of 103 buffers on paths under 60 ps) and the hold ECO at 14 ps; sign-off slack and parasitics only,29.8,0.0,12.8,,,,
signoff_release_8,a804f20,make signoff from a clean checkout under an empty environment (every step passed; two VDD bumps over a channel fed nothing; superseded),29.8,0.0,12.8,0,668,155689,38059
signoff_release_9,f71a26a,make signoff from a clean checkout under an empty environment (release 1.2; every step passed; slice OPEN on DRC tool row; top OPEN on mutants DRC and levels),29.8,0.0,12.8,0,668,155689,38059
write_skip_proof_1,2e24027,proofs of the leaf banks' write-skip under the link rules (make formal-1.2 banks.sby; 2 tasks pass and 3 fault tasks fail),,,,,,,
drc_retry_1,f71a26a,the DRC tool rows of release 1.2 tried again on the layouts of signoff_release_9 (slice 14 and top 668 M4.S.2 markers as before),,,,,,,
flat_timing_4,f71a26a,delay calculation of one gate of the slice compare chain in func_on and func_off with the layout tool's joint-input delay (8 to 11 ps in func_on on the shared net; 6 to 28 ps and on other nets in func_off),,,,,,,
signoff_release_10,c8072c3,make signoff from a clean checkout under an empty environment with every proof (release 1.2; every step of 23 passed; layouts of signoff_release_9; slice OPEN on DRC tool row; top OPEN on mutants DRC and levels),29.8,0.0,12.8,0,668,155689,38059
bank_watch_1,c5bf370,idle macro watch of the 1.2 top as an extra sign-off bench (mutants 26 of 30 and 20 of 20; watch 6 runs pass and 12 of 12 faults caught; gatesim 24 of 24),,,,,,,
signoff_release_11,c5bf370,make signoff from a clean checkout under an empty environment with every proof and the idle macro watch (release 1.2; every step of 25 passed; layouts of signoff_release_9; slice OPEN on DRC tool row; top OPEN on DRC tool row and levels; top mutants 26 of 30),29.8,0.0,12.8,0,668,155689,38059
flat_timing_5,5d60859,joint-input probe of the slice compare chain in func_on at the slow corner (u_slice0 reset held: -184.8 ps; alone or clamps closed: +41.1 ps; reset cone and path fan-in share only 20 reset registers and none of them held gives the reading),,,,,,,
signoff_release_12,582e663,make signoff from a clean checkout under an empty environment with every proof (release 1.2; every step of 25 passed; layouts of signoff_release_9; top LEF blocked over the L alone; slice OPEN on DRC tool row; top OPEN on DRC tool row and levels; not the release since the commit changed three release 1.1 sources and CI failed check-sources-1.1),29.8,0.0,12.8,0,668,155689,38059
outline_check_1,cededb0,outline check of the top's LEF abstract against the GDS die boundary (20 layers blocked over the L alone; M3 over the notch fails with 38922.1 um2 outside),,,,,,,
signoff_release_13,a4d871a,make signoff from a clean checkout under an empty environment with every proof (release 1.2; every step of 27 passed; layouts of signoff_release_9; top LEF blocked over the L alone and checked against the die outline; slice OPEN on DRC tool row; top OPEN on DRC tool row and levels),29.8,0.0,12.8,0,668,155689,38059
period_869_1,a4d871a,release 1.2 layouts timed at 869.6 ps without rebuilding (slow func_on: slice -17.8 ps in 19 ends; top -43.9 ps in 45 ends; flat -52.3 ps; nine classes; hold unchanged),-52.3,-2528.0,12.5,,,,
period_869_2,c8056bf,1.15 GHz layouts (same RTL and scripts at 869.6 ps) against the nine classes of period_869_1 at the slow corner in func_on (all 297 ends pass, none below +10 ps; slice +24.1 ps, top +26.3 ps, flat +22.5 ps),22.5,0.0,,,,,
rebuild_1_2_1,7b48c62,make signoff from a clean checkout of the one-tree build under an empty environment (final DEFs and synthesized netlists of both levels byte-equal to release 1.2; every sign-off figure equal; 26 of 27 steps passed; top FAIL only on rebuilt, the bump map copy's header),29.8,0.0,12.8,0,668,155689,38059
signoff_release_14,0005142,make signoff of both grades from a clean checkout under an empty environment (1060: every step of 27 passed, DEFs byte-equal to 1.2; 1150: 26 of 27, top FAIL on the copied inserted_cells goal 11669 > 11600; hand-off of both grades read back),26.3,0.0,11.7,0,692,155877,38850
signoff_release_15,337a5fa,make signoff of both grades from a clean checkout under an empty environment (release 1.3; every step of both grades and the hand-off passed; 1060 DEFs byte-equal to 1.2; every level OPEN only on DRC tool rows and the top's levels; 1150 figures in this row),26.3,0.0,11.7,0,692,155877,38850
power_reset_layout_1,f7725f6,top to the final database with the mended power control (flow's own report; 1060 hold -8.2 ps fast on port 0 registers behind a port gate with 101.7 ps clock slew; 1150 setup -7.1 ps and both port gates over the slew limit; 1060 figures in this row),46.9,0.0,-8.2,,,,
power_reset_layout_2,00f9b5d,top to the final database with each port gate chain spread towards its gate (flow's own report; no slew miss; 1060 +65.2/+14.5 ps and 1150 +8.6/+14.1 ps; 1060 figures in this row),65.2,0.0,14.5,,,,37308
signoff_release_16,610f243,make signoff of both grades from a clean checkout under an empty environment (release 1.4; every step of both grades and the hand-off passed; every level OPEN only on DRC tool rows and the top's levels; lock run on its own and passed; 1060 figures in this row),77.6,0.0,11.3,0,658,155689,37308
scan_en_settle_1,610f243,latest arrival of scan_en at its 16686 loads on the final layouts at the slow corner against the 10 ns settling time of the integration notes (1060 2411.8 ps; 1150 1982.1 ps; fault case at 100 ps failed),,,,,,,
