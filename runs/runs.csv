run,date,commit or rtl snapshot,stage reached,setup WNS ns at SS,TNS ns,hold WNS ns,overflow,DRC count,core area um2,placed cells,note
first-placement,2026-12-20,working tree before 33eaed4,3_place (setup repair),-0.397,-2215.9,-0.0002,10582,not routed,76928,88117,51 min to placement; routability passes could not reach their target; overflow from a global route on the placed cells
second-placement-timing-driven,2026-12-20,2ba11a9,3_3 global placement (stopped),,,,,not routed,76914,,GPL_TIMING_DRIVEN = 1 at density 0.45 without routability passes; first timing-driven repair_design pass still running after 7 min; stopped and set to 0
second-placement,2026-12-20,2ba11a9,3_5 setup repair (stopped after 20 min),-0.538,-832.7,-0.0000,2411,not routed,76914,84211,13 min to the resize step and 10 to global placement; WNS -1.391 after resize and -0.538 when the repair was stopped; TNS is the repair's endpoint TNS; overflow from a global route on the placed cells
second-placement-capped,2026-12-20,2ba11a9,3_5 setup repair (stopped),-0.609,-965.2,,,not routed,76914,,placement stage again with repair_timing -max_iterations 400; the cap did not stop it; stopped at iteration 486
third-placement,2026-12-20,84ca53f (MB_ENTRIES 16),3_4 resize (repair stopped at -0.276 after 410 iterations),-0.879,-399.0,0.005,not routed,not routed,76914,83390,see placed-path-rounds.rst
fourth-placement,2026-12-20,038527c (built with MB_ENTRIES 16 by the flow's override),3_4 resize (repair stopped),-0.764,-387.5,0.011,not routed,not routed,76914,83760,see placed-path-rounds.rst
final-placement,2026-12-20,5cd0dfa (MB_ENTRIES 24),3_place (setup repair to its end),-0.1225,-0.284,0.0111 (FF -0.0088 before the tree),2206 (GP estimate),not routed,76914,91563,first run whose repair ended (39 min); 9 failing endpoints; see final-placement.rst
scan-enable-placement,2026-12-20,e9b54ae (rtl of 5cd0dfa),3_place (setup repair and detailed placement),-0.019,-0.033,-0.0088 (FF; ideal clocks),1886,not routed,76914,92021,flow reads func.sdc without the scan_en case analysis (enable buffered); resize 5.6 min; setup repair 24 min; overflow from a global route on the placed cells
first-full-pass-cts,2026-12-20,6b08b3d rtl; flow 7cd75a1 (hold repair bounded by iterations),4_cts (tree and repair),-0.117,-71.0,-0.1095 (FF),,not routed,80230,,clock skew 157 ps at SS; 10926 hold buffers; hold repair not converging on port and scan paths
first-full-pass-grt,2026-12-20,6b08b3d rtl; flow 7cd75a1,5_1_grt (no repair after it),-0.405,-269.6,-0.1543 (FF),0,not routed,80230,,global-route parasitics; no overflow after 10 extra iterations (13 min)
first-full-pass-drt,2026-12-20,6b08b3d rtl; flow 7cd75a1 with the route step of 9611c5f,5_2_route first pass (stopped by the session end),,,,0,54835 after the first pass,80230,,detailed route first pass 42 min on 8 threads (17 GB); no routed database or GDS
second-full-pass-cts,2026-12-20,6b08b3d rtl; flow f02868f,4_cts (gate copies; tree; wide nets split; repair),-0.073,-30.6,-0.0548 (FF),,not routed,80230,103668,clock skew 131 ps at SS and 72 at FF estimated; 548 gate copies; 58 split buffers; 5691 hold buffers at the 5% bound
second-full-pass-grt,2026-12-20,6b08b3d rtl; flow f02868f,5_1_grt (no repair after it),-0.329,-124.9,-0.0819 (FF),0,not routed,80230,103668,global-route parasitics
second-full-pass-final,2026-12-20,6b08b3d rtl; flow 9d49d8a,6_final (detailed route stopped after three iterations),-0.443,-227.9,-0.0896 (FF),0,14657 router violations,80230,103668,signoff run in full (slack at SS and FF with extracted parasitics); 606 shorts by lvs; IR 4.59%; GDS with nothing above M7
third-full-pass-place,2026-12-20,6b08b3d rtl; flow a79cd90,3_place (cell padding 2 in global placement and 1 in legalisation),-0.117,-56.2,,,not routed,80230,93691,setup repair after legalisation 54 min from -0.957; TNS is the repair's start-point TNS; SLVT 25.1%
third-full-pass-cts,2026-12-20,6b08b3d rtl; flow a79cd90,4_cts (gate copies; tree; split nets; repair_design; repair),-0.182,-211.6,-0.0237 (FF),,not routed,80230,112804,665 gate copies; 66 split buffers; repair_design 285 buffers; 5509 hold buffers; skew 94 ps at SS and 62 at FF estimated; stage 68 min
third-full-pass-grt,2026-12-20,6b08b3d rtl; flow a79cd90,5_1_grt (no repair after it),-0.392,-578.6,-0.0487 (FF),0,not routed,80230,112804,global-route parasitics; M2 35% M3 40% M6 48% used; 18 min
third-full-pass-drt,2026-12-21,6b08b3d rtl; flow a24801f,5_2_route first call (four iterations; second call stopped by the session end),,,,0,766 after four iterations,80230,112804,iterations of 28 36 31 and 14 min on 14 threads (47503 12081 9567 766); second call first iteration 24 min to 1490; 5_2_route_first.odb kept; no final database
fourth-full-pass-place,2026-12-21,6b08b3d rtl; flow d092dc7,3_place (padding by master; wire estimate raised a tenth; setup repaired to a 50 ps margin),-0.162,-78.0,,,not routed,80230,94233,stage times 3_3 315 s 3_4 559 s 3_5 2977 s; SLVT 24.6%
fourth-full-pass-cts,2026-12-21,6b08b3d rtl; flow d092dc7 (balance of 7f80567 era; no split),4_cts (gate copies; tree; leaf balance on SS; macro lead; repair),-0.171,-157.5,-0.0736 (FF),,not routed,80230,111036,554 gate copies; 5474 delay cells in leaf chains; skew 42 ps at SS and 69 at FF estimated; hold repair stopped at 5% (6042 buffers) on the mesh inputs behind a late leaf; stage 3385 s plus clock report
fifth-pass-place,2026-12-21,rtl and flow 7c704c5,3_place (own build folder; 4 threads),-0.047,-8.4,,,not routed,80230,,synthesis 86318 cells; stage times 3_3 126 s 3_4 621 s 3_5 1069 s
fourth-full-pass-grt,2026-12-21,6b08b3d rtl; flow 7f80567,5_1_grt (repair after global routing; stopped by the session end in its hold repair),-0.041,-8.9,-0.0497 (hold repair running),0,not routed,80230,,global route 14 min and 12 extra iterations; M2 30% M3 35% M6 43%; setup from -0.392 to -0.041 with 564 endpoints left in about an hour; TNS is the repair's endpoint TNS
fifth-pass-cts,2026-12-21,rtl and flow 7c704c5,4_cts (gate copies; tree; split nets; leaf balance on SS and FF; macro lead; repair),-0.106,-91.3,-0.0676 (FF),,not routed,80230,113033,632 gate copies of 67 gates; 52 split buffers; 4333 delay cells; leaf means 508.8 to 583.9 ps at SS and 312.1 to 369.4 at FF estimated; hold repair stopped at 5% (6137 buffers) on the mesh inputs; stage 2246 s
fifth-pass-grt-1,2026-12-21,rtl and flow 7c704c5,5_1_grt (stock repair ahead of the hook; stopped),-0.041,-1.0,-0.0318 (FF; hold TNS -2.14 ns),0,not routed,80230,,pin access 379 s; global route 312 s and 7 extra iterations; M2 31% M3 35% M6 43%; setup from -0.130 to -0.041 (154 endpoints) in about 20 min; hold repair 5300 buffers in 90 min then 300 iterations without change in TNS; stopped; TNS is the repair's endpoint TNS
fifth-pass-grt-2,2026-12-21,rtl 7c704c5; flow 9038622,5_1_grt (repair in the hook after the balance),,,,0,not routed,80230,,leaf means before the balance 481.9 to 597.6 ps at SS and 275.6 to 379.4 at FF on the global routes; after 550.5 to 597.3 and 330.5 to 379.0 (7435 delay cells); the setup repair after it stopped with EST-0104 (inconsistent parasitics state); stage 33 min
sixth-pass-place,2026-12-21,rtl 7c704c5; flow 4dfba9a,3_place (8 threads; the fifth pass's flow to placement),-0.047,-8.4,,,not routed,80230,96768,the fifth pass's figures to the digit; stage times synthesis 171 s 3_3 90 s 3_4 393 s 3_5 700 s; SLVT 25.2%
sixth-pass-place-timing-driven,2026-12-21,rtl 7c704c5; flow 4dfba9a with GPL_TIMING_DRIVEN=1,3_place (own build folder; 6 threads),0.0015,0.0,,,not routed,80230,93474,timing-driven global placement to its end; 3_3 1623 s 3_4 102 s 3_5 420 s; legalised wire 1288995 um against 1432777; SLVT 18.7%
sixth-pass-cts,2026-12-21,rtl 7c704c5; flow 4dfba9a,4_cts (gate copies; tree; split nets; leaf balance; macro lead; repair),-0.106,-91.3,-0.0676 (FF),,not routed,80230,113033,the fifth pass's figures to the digit; skew 75.9 ps at SS and 56.9 at FF estimated at the flops; macro lead 52.4 to 65.9 ps at SS; stage 2082 s
sixth-pass-grt,2026-12-21,rtl 7c704c5; flow 4dfba9a,5_1_grt (leaf balance on the routes; repair in a session of its own),-0.0587,-2.2,-0.0254 (FF),0,not routed,80230,,pin access 542 s; global route 453 s; balance 725 s; repair 26 min (setup 600 iterations from -0.122; hold 2643 buffers to the 2% bound); stage 57 min; M2 31% M3 35% M6 43%
sixth-pass-grt-timing-driven,2026-12-21,rtl 7c704c5; flow 4dfba9a with GPL_TIMING_DRIVEN=1,5_1_grt (own build folder; 6 threads),-0.1889,-1.5,-0.0221 (FF),0,not routed,80230,,13 setup endpoints left all into the write-data gate copies' enable; after the tree -0.1946 (TNS -19.8); M2 28% M3 32% M6 41%; 109503 cells after the tree
sixth-pass-drt,2026-12-21,rtl 7c704c5; flow 4dfba9a,5_2_route (one call without a cap; 14 threads; stopped by the session's end in its eleventh iteration),,,,0,517 after the tenth iteration,80230,,iterations 0 to 9: 62496 18348 17122 3622 1794 1259 965 834 635 517; 1240 of 1259 in one miss-buffer cluster of the north band; 55 26 34 20 then 6 to 10 min an iteration; no routed database
seventh-pass-place,2026-12-21,rtl 21b20f0; flow 46f5720,3_place (8 threads; timing-driven global placement),-0.0264,-0.5,-0.0094 (FF),,not routed,80230,94975,synthesis 87446 cells in 235 s; 3_3 1665 s 3_4 82 s 3_5 385 s; SLVT 17.4%
seventh-pass-cts,2026-12-21,rtl 21b20f0; flow 46f5720,4_cts (gate copies; tree; split nets; leaf balance with delay ahead of gates; macro lead; repair),-0.1203,-70.7,-0.0515 (FF),,not routed,80230,110378,skew at the flops 60.2 ps at SS and 39.6 at FF estimated; macro lead 51.7 to 71.3 ps at SS; 903 gates took 1576 delay cells; 6011 hold buffers to the 5% bound; stage 2160 s; SLVT 16.0%
seventh-pass-grt,2026-12-21,rtl 21b20f0; flow 46f5720,5_1_grt (spreading; leaf balance on the routes; repair in a session of its own),-0.0062,-0.0148,-0.0275 (FF),0,not routed,80230,,spreading 77 s; pin access 558 s; global route 205 s; balance 625 s; repair 26 min (setup 442 iterations from -0.107 over 332 endpoints to 4 left; hold 2559 buffers to the 2% bound); stage 52 min; M2 27% M3 32% M6 41%; leaf means 557.2 to 609.5 ps at SS
seventh-pass-drt,2026-12-21,rtl 21b20f0; flow 46f5720,5_route (one call without a cap; 14 threads; 64 iterations),,,,0,8 (router),80230,,iterations 0 to 8: 52303 11409 9746 674 82 27 21 21 8 then 8 to the end; 9446 s; all 8 M4 spacing at the abutment of each column's two data macros; wire 1529623 um; 1298421 vias; no final stage or sign-off yet
seventh-pass-signoff,2026-12-22,rtl 21b20f0; flow 46f5720,6_final (signoff run --only layout timing and logic checks; -j 6),-0.0388,-2.409,-0.0346 (FF),0,8 (routing check; drc deck 0 in 173 windows),80230,114542,signoff FAIL only on pending rows lvs drc clocks (removed) plus open routing slack electrical; hold -0.0295 SS -0.0312 TT; port skew 35.2 ps at SS; clock slew 32.9 ps; 8252 s
eighth-pass-place,2026-12-22,rtl 21b20f0; flow e941e78,3_place (8 threads; timing-driven global placement; column gap),-0.0047,-0.0081,-0.0094 (FF),,not routed,80230,94980,floorplan 2 min 41 s; 3_3 2228 s 3_4 141 s 3_5 468 s (machine shared with sign-off and trials); SLVT 17.7%; starting utilisation 46.89%
eighth-pass-cts,2026-12-22,rtl 21b20f0; flow e941e78,4_cts (gate copies; tree; leaf balance with delay ahead of gates; macro lead; chains by leaf with scan_out port buffers; repair),-0.0508,-3.27,-0.0406 (FF),,not routed,80230,109876,skew at the flops 55.2 ps at SS and 32.7 at FF estimated; macro lead 46.9 to 65.9 ps at SS; 914 gates took 1278 delay cells; 3631 scan hops between clock nets; 5988 hold buffers to the 5% bound; stage 2840 s; SLVT 16.7%
eighth-pass-grt,2026-12-22,rtl 21b20f0; flow 4e30e79,5_1_grt (spreading; leaf balance on the routes; macro lead step; repair in a session of its own),-0.0038,-0.0043,-0.0298 (FF),0,not routed,80230,,second try of the stage (the first stopped in the lead step); spreading 88 s; pin access 674 s; global route 310 s; balance and lead step 1224 s; lead 51 to 69 ps after it; repair setup 195 endpoints from -0.101 to one at -0.0002; hold 2549 buffers to the 2% bound; 882 hold endpoints below zero at FF (532 mesh inputs); M2 28.7% M3 32.6% M6 41.3%; one gcell one track over after the incremental route
eighth-pass-drt,2026-12-22,rtl 21b20f0; flow 4e30e79,5_route (one call without a cap; 14 threads; 9 iterations),,,,0,0 (router),80230,,iterations 0 to 8: 54177 12154 10663 782 67 10 3 3 0; 8565 s beside CI and an ECO trial; wire 1562669 um; 1322815 vias; routed and extracted: skew at the flops 59.7 ps at SS and 31.9 at FF; macro lead 45.1 to 68.8 ps at SS
eighth-pass-signoff,2026-12-22,rtl 21b20f0; flow 4e30e79,6_final (signoff run: layout timing and logic checks),-0.031,-0.449,-0.0281 (FF); -0.0342 (SS),0,0 (routing; drc deck 0),80230,,signoff run 7460 s on 10 jobs: 15 checks pass incl. lvs drc ir clocks; open slack (52 setup endpoints at SS; hold 804 at FF 651 at TT 490 at SS) and electrical (slew 20 pins at SS); SLVT 16.3% of 114024 cells; scan-sim and reset-sim pass
ninth-pass-route,2026-12-22,rtl 21b20f0; flow fcb41f6 (eighth pass's flow to the router),5_route (eighth pass rebuilt from an empty build folder),-0.0038,-0.0043,-0.0298 (FF),0,0 (router),80230,94980,every figure equal to the eighth pass's; synthesis 96 s; placement 19 min; tree 19 min; global route and repair 19 min; router 46 min (quiet machine)
ninth-pass-eco,2026-12-22,rtl 21b20f0; flow 849faf2,5_route after the ECO stage (repair then every net routed again),-0.0217,-0.058,+0.0046 (SS); +0.0040 (FF),0,0 (router),80230,,first two runs stopped on DRT-1231 with the other wires kept; repair: 30 slew buffers; 56 resized for setup; 1515 hold buffers (delay cells); router 9 iterations 54307 to 0 in 47 min; sign-off slack -0.0217 (6 endpoints) with every hold item met; electrical and routing pass; lvs drc ir and the layout checks pass
ninth-pass-eco-vt,2026-12-22,rtl 21b20f0; flow ecfe883,6_final after stage eco-vt (129 cells to SLVT in place),+0.0101,0,+0.0046 (SS),0,0 (router),80230,,sign-off slack and electrical pass (setup +0.0101 ns; hold +0.0046 ns); SLVT 16.2% of 115569 cells; check_floorplan 0 failed; skew at the flops 60.2 ps at SS and 30.5 at FF
release-1.0,2026-12-22,cc2f945 (rtl 21b20f0; flow ecfe883),6_final (make signoff SIGNOFF_ARGS=--record from a clean checkout with an empty build folder),+0.0101,0,+0.0046 (SS),0,0 (router; drc deck 0),80230,94980,synthesis to GDS 3 h 25 min (place 21 min; tree 24; global route 21; router 54; ECO stage 69; eco-vt 6; final 7); every stage equal to the ninth pass; own checks and views 22 min; signoff run --record 66 min on 15 cores: SIGNOFF PASS (28 passed; 6 not applicable); 183.9 mW at TT; IR 2.21% VDD 2.14% VSS; SLVT 16.2% of 115569 cells; skew at the flops 60.2 ps at SS
release-1.0-release,2026-12-23,cc2f945 (rtl 21b20f0; flow ecfe883),6_final (signoff run --release on the same build),+0.0101,0,+0.0046 (SS),0,0 (router; drc deck 0),80230,94980,59 min on 15 cores: SIGNOFF PASS with the release bars (29 passed incl. record 68 of 68; frozen antenna rebuilt levels faults not applicable)
clock-eco-round1,2026-12-23,fbe94f2 (rtl 21b20f0; release 1.0's build through the router),5_2_route_eco (ECO stage with the clock balance on the routed block),-0.0177 (stage extraction before eco-clock),,+0.0021 (FF; stage extraction),0,0 (router),80230,,balance: 657 leaves moved (253 delay cells added; 299 removed); predicted flops within 24.7 ps at SS; routed 45.5 ps at SS and 34.8 at FF (flow extraction); macros 50.9 to 76.7 ps ahead; 1480 hold buffers; router 54567 to 0 in 9 iterations (54 min); stage 71 min
clock-eco-round2,2026-12-23,fbe94f2 (rtl 21b20f0),6_final after stage eco-clock (second balance; unchanged clock nets keep their wires) and eco-vt,+0.0106,0,+0.0045 (FF),0,0 (router; drc deck 0),80230,,balance: 80 leaves moved (37 added; 41 removed); 142 hold buffers; router 59844 to 0 in 8 iterations (52 min); 69 cells to SLVT; flops within 34.8 ps at SS and 30.3 at FF; macros 51.1 to 68.0 ps ahead; insertion 521.8 ps at SS; signoff run (61 min on 15 cores): SIGNOFF PASS (29 passed incl. record 68 of 68); port registers within 17.6 ps of their mean at SS; IR 2.21% VDD 2.14% VSS; 183.6 mW at TT; SLVT 16.1% of 115628 cells; clock-check fails on insertion alone
tenth-pass-grt,2026-12-23,8d27cfa (rtl 8d27cfa; flow files as at aa5c95d but the scan comment of func.sdc),5_1_grt (make -f flow/flow.mk final from a clean clone with an empty build folder; stages to global route and repair),-0.0218,-0.3011,-0.0209 (SS); -0.0208 (FF),0,not routed,80230,,synthesis 87155 cells 5 min; floorplan 3 min; placement and stitching 39 min (setup -13.4 ps at SS estimated); tree 51 min (flops within 47.8 ps at SS and 48.3 at FF; macros 49.7 to 66.4 ps ahead); global route and repair 65 min (2529 hold buffers to the 2% bound; worst setup the fill check gates' enables); machine shared with CI and bench runs until global route; M2 28.8% M3 32.7% M6 41.3%
tenth-pass-drt,2026-12-24,8d27cfa (rtl 8d27cfa),5_route (one call without a cap; 14 threads; 9 iterations),,,,0,0 (router),80230,,iterations 0 to 8: 56999 13003 10963 1061 178 40 11 11 0; 2 h 32 min (54 min in release 1.0); 1324694 vias; routed and extracted before the ECO balance: flops within 56.8 ps at SS and 38.0 at FF; mean 520.7 ps at SS; macros 38.7 to 70.0 ps ahead at SS
tenth-pass-eco-repair,2026-12-24,8d27cfa (rtl 8d27cfa),5_6_eco (ECO stage: clock balance and repair; its router still running at the record),-0.0353 (routed before repair); +0.0100 (estimate after repair),-1.1377 (routed before repair),-0.0328 (SS) -0.0233 (FF) before repair; +0.0070 (SS) +0.0060 (FF) estimate after,0,not routed again,80230,,balance: 1820 leaves moved (56 delay cells added; 1009 removed); predicted flops within 24.5 ps at SS and 36.4 at FF; macros 36.2 to 62.0 ps ahead predicted; repair: 222 resized (174 threshold); 1064 hold buffers; 1367 cells new or resized; every net routed again
tenth-pass-eco,2026-12-24,8d27cfa (rtl 8d27cfa),5_route after the ECO stage (balance; repair; every net routed again in one call),-0.0074 (stage extraction),-0.0623,+0.0080 (SS); +0.0005 (FF),0,0 (router),80230,,stage 2 h 51 min (run again from the routed block in a new session; same balance and repair figures); router 46215 11458 10193 1097 123 19 4 4 0 in 1 h 58 min; 1320828 vias; flops within 38.4 ps at SS (mean 508.5) and 37.1 at FF; macros 37.4 to 62.7 ps ahead at SS (tag macro 4 at 37.4 and 38.1)
tenth-pass-eco-clock,2026-12-24,8d27cfa (rtl 8d27cfa),5_route after stage eco-clock (second balance; unchanged clock nets keep their wires; every other net routed again),+0.0070 (stage extraction),0,+0.0096 (SS); +0.0048 (FF),0,0 (router),80230,,stage 2 h 50 min; balance 181 leaves moved (48 added; 95 removed); 281 cells new or resized; router 52701 11746 9092 742 106 25 4 4 0 in 2 h 25 min; 1273251 vias; flops within 34.0 ps at SS (mean 506.9) and 36.2 at FF; macros 36.7 to 61.1 ps ahead at SS (tag macro 4 at 36.7 and 37.3)
tenth-pass-signoff-hold,2026-12-24,8d27cfa (rtl 8d27cfa),6_final after eco-vt (signoff run --record; stopped after slack failed and the cause was found),+0.0112,0,-0.0018 (FF; 27 endpoints; TNS -0.0274),0,0 (routing; drc deck 0),80230,113307,every check up to routing passed; slack failed only on hold at FF in func and shift: mesh_we_in to u_mesh/we_stage1; the flow read +4.8 ps with both corners loaded; timed at FF alone the flow's extraction gives sign-off's -1.8 ps
tenth-pass-signoff,2026-12-24,7a22c3e (rtl 8d27cfa),6_final after eco-vt with the hold threshold swaps at FF alone (signoff run --record -j 12),+0.0112,0,+0.0015 (FF); +0.0116 (SS); +0.0086 (TT),0,0 (router; drc deck 0),80230,113307,SIGNOFF PASS (28 passed; frozen antenna rebuilt levels faults record not applicable); eco_hold: 48 buffers and 42 flops LVT to RVT; port skew 14.3 ps SS; clock slew 52.7 ps; IR 2.21% VDD 2.14% VSS; 182.0 mW; SLVT 15.6%; scan-sim views-check reset-sim pass; own clock check fails (insertion 506.9 ps; macro lead 36.7 ps)
tenth-pass-signoff-6fce452,2026-12-24,6fce452 (rtl 8d27cfa),6_final after eco-vt with the swaps found through the timer (signoff run --record -j 12),+0.0112,0,+0.0015 (FF); +0.0116 (SS); +0.0086 (TT),0,0 (router; drc deck 0),80230,113307,SIGNOFF PASS (28 passed; frozen antenna rebuilt levels faults record not applicable); eco_vt 38 cells to SLVT (36 before the mend); eco_hold unchanged (48 buffers and 42 flops LVT to RVT); every sign-off figure as on 7a22c3e; scan-sim views-check reset-sim pass; own clock check fails (insertion 506.9 ps; macro lead 36.7 ps)
core-clock-tree-eco-vt,2026-12-26,2f1c519 (rtl 8d27cfa),5_route after eco-vt (own core clock tree),+0.0126,0,+0.0034 (FF alone); +0.0047 (FF); +0.0102 (SS),0,0 (router),80230,,own tree: mean insertion 414.1 ps at SS after the tree stage and 433.6 ps after eco-vt (flow extraction); flops within 66.4 ps at SS; macros 49.2 to 66.3 ps ahead; after the ECO stage setup was -37.9 ps at SS; GDS and sign-off not finished when recorded
eleventh-pass-signoff,2026-12-26,02c0130 (rtl 8d27cfa),6_final after eco-vt with the slew repair on the routed block (make signoff SIGNOFF_ARGS=--record from a clean checkout),+0.0120,0,+0.0055 (FF); +0.0150 (SS); +0.0099 (TT),0,0 (router; drc deck 0),80230,111893,SIGNOFF PASS (28 passed; frozen antenna rebuilt levels faults record not applicable); own core clock tree: flops within 24.0 ps at SS; macros 54.1 to 66.0 ps ahead; mean insertion 441.7 ps (own clock check fails on insertion alone); 73011 V1 corner blockages; eco_slew 27 buffers in 25 nets; port skew 19.1 ps FF; IR 2.21% VDD 2.14% VSS; 187.9 mW; SLVT 15.4%; scan-sim views-check reset-sim pass
