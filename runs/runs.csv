run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
r01,7ba44dc,floorplan,,,,,,19358,12344 SI ties from repair_tie_fanout and a sums macro crossed by one VDD strap edge only; fixed in f057539
r02,f057539,place,25.2,0,,,,10122,first placement of the full design at SS; early sign-off failed sdc on the reset input delays; fixed in a3f4338
r03,a3f4338,place,24.6,0,,,,10126,RTL of b986f5d; chains stitched after global placement (8 x 1570; 1 lockup latch); early sign-off PARTIAL with lock placement exceptions constrained sdc passing
r04,a3f4338,cts,-179.4,-2331.8,-133.0,,,,hold margin 20 ps on nested clock gates: 12266 hold endpoints; repair stopped at 14481 hold buffers (RSZ-0060); setup miss is scan_in[0] into a clk_cfg SI
r05,a3f4338,cts,-0.7,0,4.8,,,11513,hold margin 5 ps and scan_in false path to clk_cfg; 5115 hold endpoints took 11602 BUFx2 hold buffers (+4.5% area)
r06,6285816,cts,-0.8,0,0.9,,,11242,placement of r03 with the HB delay cells freed: 5621 HB4 and about 1500 BUFx2 for hold against 11602 BUFx2; 73579 cells
r07,48d6b4c,place,59.5,0,,,,10283,35 inferred gates and none under an RTL gate; 66411 cells; early sign-off failed constrained on the scan_in false path to clk_cfg and passed with the bound of the next commit
r04b,a3f4338,cts,,,-133,,,,tree of r04 read without repair: nested gates padded by delay-buffer chains (arrivals up to 661 ps); one-level gates gave 406 to 492 ps and 2366 hold buffers in a scratch repair
r08,3b8806e,cts,0.7,0,4.4,,,11209,RTL of 9a48d94; placed at +23.1 ps (SS) with 66259 cells; tree and repair: 4177 hold endpoints and 4236 HB4 cells; 73318 cells after the tree
r09,3b8806e,route (iteration 0 of detailed route),0.76,0,,0,19347,,RTL of 9a48d94; scan_en tree of 591 buffers before global route; antenna repair skipped; detailed route not finished when recorded
r10,00b9146,final (GDS) and whole sign-off,3.9,0,-169.1,0,52,11092,RTL of ee0eb04; chains by clock branch (1820 hold cells after the tree); route clean in 7 iterations; sign-off: setup met in both modes; hold misses in func (-20.1 ps) and shift (-169 ps); clock slew 81.5 ps; IR 3.17%; 52 V1.S.3
r10e,00b9146,hold ECO on the routed database (not kept),,,,,,,shift-mode hold repair found 865 endpoints under 10 ps and added 835 cells; the detailed route of the changed nets saw 705478 violations against the existing wires and was stopped
r11,00b9146 with probe settings (not kept),global route (stopped),0.47,0,3.21,0,,,probe on the flow of r10 with M2 rails and a stack every 5 um per net and sink clusters of 20 um: placement identical to r10; vectorless drop at SS 15.0 mV against 54.8 mV; worst TT clock slew at placement 106.7 against 111.6 ps; 1954 hold cells; global route without overflow (M2 39.9% of a resource 15% smaller)
r12,67cee6e,final (GDS) and whole sign-off,15.6,0,2.8,0,0,11408,RTL of ee0eb04; M2 rails and a stack every 5 um per net; leaf buffers copied near far sink groups and SRAM clock pins; shift hold repair after the tree; hold margin 15 ps; route clean in 8 iterations; sign-off PASS (full_r12_record): IR 1.93%; clock slew 30.5 ps; hold +2.8 ps at FF
rel1,dc74fe7,make signoff from a clean clone (release 1.0),15.6,0,2.8,0,0,11408,flow and RTL of r12; 4 h 16 min 45 s as one command at 12 threads; peak 29.9 GB; databases to the tree identical to r12; SIGNOFF PASS with --release (29 passed; lock N/A in the clone and passed in the checkout); own checks pass except placed cells (pending)
r10eco1,64e34c5,ECO round on r10's routed database (stopped in iteration 0),,,-4.5,,712636,,runs/eco_demo.rst: 31 hold buffers and one SI buffer; 63 nets rerouted against the kept wires; the first detailed-route iteration counted 712636 violations at 30% (caused by extraction before the route; runs/r13_eco_fault.rst) and was stopped for memory at 4 threads
r10eco2,64e34c5,ECO control with no edit on r10 (stopped),,,,,,,runs/eco_demo.rst: detailed_route straight on r10's database; stopped twice at 10% for memory with no figure
r10eco3,3394a80,ECO round on r10 with every wire removed (final and GDS),4.45,0,0.9,,0,,runs/eco_demo.rst: 32 cells added; 71444 nets routed again from the kept guides in 5 iterations (18194 to 0); 3 h 52 min at 4 threads; peak 19.9 GB; sign-off func hold +0.9 ps at FF; shift hold still failing at SS (-169.5 ps) as in r10
r13probe,517e9c8,router check of release 1.0's routed database in the ECO setup,,,,,146,,scripts/route_probe.tcl on five 60 x 60 um windows: 56761 and 60975 markers with extraction before the check (two windows); 146 83 25 34 48 without (markers of at most 32 nm on M2 and M3 that the route stage counted clean)
r13try1,e0b1e8d,ECO round on release 1.0's routed database (stopped in iteration 0),,,,,34,,fault port buffer with no extraction and the non-default rules off: 26 then 34 violations in the first iteration and DRT-1231 at 95% on the SE pin of a detection-output flop whose scan-enable net (net12301) had been ripped up; 19 min 37 s; peak 31.8 GB
r13,1faf245,ECO round and final (GDS) and whole sign-off (release 1.1),15.6,0,2.8,0,0,11408,BUFx4_ASAP7_75t_R at the fault pin; 3 nets routed incrementally (fault and its driver net and net12301) in 3 iterations (60 1 0); make eco 48 min 26 s at 12 threads; SIGNOFF PASS with --release (31 passed; frozen: 1 cell added and 259 nets rerouted of which 256 only in TAPER marks); check_views PASS with fault 0.35 ps later flat than the model
a1,uncommitted,tree stage (scratch; root trunk two levels gate leaf),-2.0,,,,,,scripts/tree_report.tcl at SS: 259.7 to 466.9 ps (spread 207 ps) mean 379 ps; gate stage 24 to 180 ps; hold repair stopped early (RSZ-0064) after 55 cells at the 15 ps margin; runs/r14_clock_tree.rst
a2,uncommitted,tree stage (scratch; branch level below each gate; no trunk),3.3,,,,,,295 to 455 ps (spread 160 ps) mean 395 ps; root to level 1 112 to 149 ps; gate stage 24 to 124 ps; hold repair stopped early after 43 cells; runs/r14_clock_tree.rst
r14cts,cc10346,tree stage and shift hold session (release 1.2 tree),1.3,,20.0,,,,314.7 to 428.1 ps (spread 113.4 ps; clock_report 112.6 ps) mean 352 ps at SS; 1573 tree cells; hold repair found 10775 endpoints at the 20 ps margin and reported 4697 hold buffers (stopped with RSZ-0064 at -34.9 ps); shift session reported 369; the database after both holds 9543 HB cells; 23 min 32 s with global route
r14grt,cc10346,global route and repair,-0.22,,20.0,0,,,M2 40.3% of derated resource; 557320 um; repair reported 160 hold buffers; the final netlist holds 9701 HB cells
a4,uncommitted,tree stage (scratch; gates left in place; BUFx6f leaves and branches; leaf sizing; SRAM stand-ins),-0.3,,,,,,309 to 501 ps (spread 192 ps) mean 404 ps; gate stage 29 to 130 ps; hold repair found 11151 endpoints and stopped early after 813 cells
a5,uncommitted,tree stage (scratch; a4 with leaves along the scan chains),-46.6,,,,,,309 to 497 ps (spread 188 ps) mean 403 ps; hold repair found 10652 endpoints and added 8536 cells before stopping
r14sta,cc10346,sign-off slack and clocks on r14's routed database (--only slack clocks),2.28,0,5.29,,,,setup +2.28 ps at SS and hold +5.29 ps at FF (sign-off extraction); slack 36 of 36 and clocks 16 of 16 passed; release 1.1 had +15.6 ps setup
r15,e0cd661,tree stage (stopped in its hold repair),-189,,-254.6,,,,a driver per group of at most 3 branches within 40 um; branch means 306 to 690 ps before sizing and 316 to 422 ps after; 11338 hold endpoints; stopped because the gate of a wide group drove its drivers over a long net
r15b,4409f99,tree stage and global route (release 1.2 candidate),13.15,,20.0,0,,,r14's tree (one driver a gate) with the mean target and 16 ps setup margin in both repairs; setup +16.2 ps after the tree stage and +13.15 ps at global route (flow's timing); 9473 HB cells after the tree stage
a6,4409f99 with a setup-only repair,tree stage and global route (scratch count of hold endpoints),,,,,,,register inputs below 20 ps hold slack with placement parasitics: 1510 D and 8252 SI; with global-route parasitics: 1514 D and 7936 SI; below 15 ps: 971 and 1780 (placement)
r14,cc10346,detailed route and final (release 1.2),2.28,0,5.29,0,0,11769,7 iterations (18688 1862 1096 18 2 2 0) in 44 min 44 s at 12 threads (peak 15.0 GB); make final 56 min 44 s; 78156 cells of which 9701 HB; clock_report on the routed database: 269.9 to 355.0 ps (85.1 ps) mean 297.1 ps at SS and port registers within 25.3 ps; cells 24.767 mW and clock network 6.125 mW at TT (scripts/power_groups.tcl)
r15bfinal,4409f99,detailed route and final (not released),25.04,0,-1.5,0,,,7 iterations (19172 1899 1118 14 3 3 0) in 45 min 32 s; sign-off timing (stopped after its timing checks): hold +1.7 ps SS and +2.2 ps FF in func and -1.5 ps FF in shift on rst_core_n into u_core_reset.first_stage
r16,0b085c1,tree stage and global route (release 1.3 candidate),17.21,,10.03,0,,,gate copies (25 on 14 gates); useful skew on 12 branches; hold by class; 16 ps setup margin; 2461 HB after the tree stage and 2678 at global route; 71190 cells; spread 80.7 ps (clock_report estimate)
r16b,0b085c1 with working-copy changes,tree stage and global route (not routed),16.86,,10.02,0,,,setup repair before useful skew (no branch moved); port-register branches kept at the median; port class from setup paths; 2485 HB after the tree stage and 2705 at global route
r16c,0b085c1 with working-copy changes,tree stage (stopped after it),18.49,,,,,,r16b with the SRAM leaves on drivers of their own aimed at the earliest branch; SRAM pass 656 HB against 894 and register D pass 939 against 727; 2469 HB after the tree stage
r16final,0b085c1,detailed route and final (release 1.3),24.54,0,0.03,0,0,,7 iterations (18920 1908 940 15 2 2 0) in 36 min 15 s at 12 threads (peak 14.5 GB); make final 55 min 35 s; 71182 cells of which 2678 HB; sign-off setup +24.5 ps SS and hold +0.03 ps FF; skew 50.9 ps; cells 24.687 mW and clock network 6.247 mW at TT
r17,44e1acd,synthesis to global route (release 1.4),16.77,,10.01,0,,,run control repair from synthesis; port class in one name form (422 endpoints); 27 gate copies on 18 gates; useful skew on 11 branches; setup +15.7 ps after the tree stage; 2250 HB by RSZ's count in the tree stage + 191 shift + 82 global route; spread 66.5 ps (clock_report estimate)
r17final,44e1acd,detailed route and final (base flow of release 1.4),29.12,0,-2.97,0,0,11072,8 iterations (19373 2025 1224 23 8 7 7 0) in 26 min 17 s at 12 threads (peak 14.8 GB); make final 1 h 18 min from synthesis; sign-off record (variant base) failed hold -3.0 ps SS on scan_in[2] to an SI pin and slew 346.6 ps SS at _2346_/A behind hold9812 (HB4xp67) with 57 um of wire
r17eco,a8c8b62,ECO on the routed database (release 1.4),29.14,0,7.31,,0,11073,round 1: BUFx2 halfway on the hold9812 net and hold to 7 ps (4 HB) with 16 ps setup margin; 10 nets routed again in 2 iterations; round 2 changed nothing; make eco 29 min; 71241 cells of which 2809 HB; skew 43.1 ps; cells 24.369 mW and clock network 6.024 mW at TT
