run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
synth_m3,ef45567,synthesis,,,,,,38779 logic / 41777 all,,SETUP_MULTIPLIERS 3
synth_m2,ef45567,synthesis,,,,,,36826 logic / 39739 all,,SETUP_MULTIPLIERS 2 (chosen)
place_trial,ef45567,placement,-14.05,-1032.81,,not run,,88628 instances,724013 cells + 1707231 macros,utilization over the L 46.15%
place_r2,0c11bca + issue-stage edge split,placement,-1.239,-56.73,,0,,87731 instances,714349 cells + 1707231 macros,utilization over the L 46.52%; first reading -15.385 from the flow was wrong (fresh OpenSTA session)
place_rtl1,working tree before 617b555,placement,-1.239,-56.73,,0,,,,matrix check fold; list address stage; port registers and skids (same figures as place_r2; netlist not shown in its log)
place_rtl2,working tree before 617b555,placement,-0.812,-41.12,,0,,,,walker ready from a register; sequence number a cycle ahead
place_rtl3,working tree before 617b555,placement,-0.394,-20.59,,0,,,,parallel-prefix adders in both walkers
place_rtl4,617b555,placement,-0.565,-2.74,,0,,88228 instances,712973 cells + 1707231 macros,prefix adders and stage load enables in setup; utilization over the L 46.23%; only fold-loop endpoints negative
route_r1,1f7e599,scan,-0.554,,-1.268 (ff),,,48279 cells,,8 chains of 1374-1375 flops; 115 s
route_r1,1f7e599,cts,-0.145,-0.243,0.106 (ff),,,51309 cells,720280,1636 clock and 705 hold buffers; 76 s
route_r1,1f7e599,global route,-0.612,-12.74,0.094 (ff),0,,54058 cells,733796,2505 diodes; 95 antenna nets; 566 s
route_r1,1f7e599,detailed route,,,,,0,54058 cells,733796,170 antenna nets; 1142 s
route_r1,1f7e599,finish,-0.573,-10.81,0.088 (ff),0,0,54058 cells,733796,extracted parasitics; GDS written
signoff_r1,1f7e599,sign-off,-0.573,-10.81,-2.118 (shift ss),0,1 (npc.2),38407 logic / 54058 placed,733796,SIGNOFF FAIL: 21 checks pass; structure crossings sdc (configuration) and slack antenna drc clocks electrical fail
cfg_r2,1f7e599 + configuration,sign-off (structure crossings sdc electrical),,,,,,,,structure crossings sdc pass after [[allow]] [[crossing]] [[timing.port]] [[timing.macro_pin]] entries; electrical still fails
eco_try,1f7e599,ECO on 8_drt,-0.424 (estimate),-3.6,,,,,,sizing and pin swaps only; legalization failed DPL-0033 (4 overlaps); not in the flow
signoff_r2,4cdc833,sign-off (recorded),-0.573,-10.81,-2.118 (shift ss),0,1 (npc.2),38407 logic / 54058 placed,733796,SIGNOFF FAIL read against the pending list of 1f7e599: 24 checks pass; antenna drc slack clocks electrical fail; figures written to runs/signoff.csv by --record
pending_check,4cdc833,sign-off (slack clocks electrical antenna),-0.573,,-2.118 (shift ss),,,,,all four OPEN under their pending rows
place_fence,331e002 with the fold fence,placement,-2.850,,,34967,,,736631,each fold unit fenced into its stack's channel after global placement; channel mouths overflow; fence left out
place_band,331e002,placement,-0.411,,,0,,,726078,macros 30 um inside a core 10 um inside the die; read outputs buffered; 414 fixed spare islands (3.59%)
cts_int,c570c4b (chains with the ring domain first),clock tree,0.046,0,0.104 (ff); shift -1.171 (ff),,,52355 placed,731278,new tree on place_band; shift misses on one path scan_in[0] to a ring register under the crossing bound
cts_int2,c570c4b,clock tree,0.060,0,0.103 (ff); shift +0.103 (ff),,,,,ring domain last in the chains; every mode and corner met after the tree
ci_ef9c,ef9c6f6 (clean clone),CI (make ci THREADS=4; empty HOME),,,,,,,,passed in 14 min 45 s
rel1,ca24300,global route (stopped),,,,65534 (met5),,,,antenna jumpers overflowed met5 (GRT-0116); repair at global route made diode-only
rel2_place,b1d374c,placement,-0.473,,,0,,,,8 threads; 414 fixed spare islands (3.59%); utilization over the L 46.50%
rel2_cts,b1d374c,clock tree,0.132,0,0.097 (ff); shift 0.354 (ss) 0.097 (ff),,,52409 placed,732885,1737 clock buffers; 822 hold buffers
rel2_grt,b1d374c,global route,-0.130,-0.459,0.116 (ff),0,,58938 placed,755577,antenna repair with diodes only: 2 nets left; 6225 diodes
rel2_drt,b1d374c,detailed route,,,,,0 router violations,59021 placed,755785,antenna nets by round 47/5/0; 29 min
rel2_finish,b1d374c,ECO and finish (extracted),0.139,0,0.005 (ff),,0 router violations,59106 placed,756790,ECO stage: no setup miss after routing (extracted +0.103 before); slew violators 266 to 82 and capacitance 26 to 2 in the flow's count
signoff_rel2a,b1d374c,sign-off (stopped for a fix),0.170,0,-0.0001 (tt),0,,,,24 nets shared an instance's name (clock taps) and had no parasitics; Icarus refused the netlist; finish renames them
signoff_rel2b,1c07828,sign-off (recorded),0.170,0,-0.0001 (tt),0,0,41384 synth / 59106 placed,756790,SIGNOFF FAIL: 25 pass incl. drc antenna lvs gatesim ir (power 146.0 mW); crossings failed on one unlisted scan-out crossing (entry added); open: slack (hold tt) clocks (port skew 0.931 ns) electrical (82 slew 2 cap)
a1_rel2,31c1434,A1 ECO on the release A0,0.096,,0.005 (ff),,0 router violations,59106 placed (no cell added),756790,layout XOR through li1 empty on 32 layers; change 1 two gates and change 2 27; equiv and frozen pass (a1_eq3); 2 antenna nets on ECO nets
ci_31c1,31c1434 (clean clone),CI (make ci THREADS=4; empty HOME),,,,,,,,passed in 13 min 30 s
ck1,6def61c (trial; clock layers only),global route (trial from rel2's tree),-0.204,-1.788,0.120 (ff),0,,58908 placed,755163,clock trunks on met3-met5; registers at ss on global routes spread 1.214 ns with 125 over 0.5 ns of the mean (rel2's global route 1.352 ns and 262)
ck2,6def61c (trial; trim with late leaves hung earlier),global route (trial),-0.115,,0.111 (ff),0,,,,late leaves hung on a delay chain's net came 1.2 to 1.6 ns late; spread 2.052 ns; hanging dropped
ck3,6def61c,global route (trial),-0.121,,-0.003 (ff),0,,,,early branches and leaves delayed only (659 -> 23 early by 0.3 ns at the tree stage); spread 1.048 ns with 62 over 0.5 ns at ss on global routes; east arm stays 0.5 to 0.6 ns late; 6 macro pins off by 0.1 to 0.25 ns
ci_df11,df11ec7 (clean clone),CI (make ci THREADS=4; empty HOME),,,,,,,,passed in 16 min 6 s
ck4,6def61c (trial; late leaves and gates hung on earlier nets again; delay chains left out of the taps),global route (trial),,,,0,,,,a late leaf hung on a tree net loaded it and the gated branch behind it (mask log group 3) came 1.63 ns late; spread 2.062 ns with 157 over 0.5 ns; dropped
rel4_place,df11ec7,placement,-0.473,,,0,,,,new machine; 8 threads; same figures as rel2_place and rel3 (46.50% over the L)
rel4_cts,df11ec7,clock tree,0.127,0,0.100 (ff),,,52423 placed,732590,early registers 659 -> 23 by the trim; 221 late stay; 6 macro pins off their offsets; same figures as rel3
rel4_grt,df11ec7,global route,-0.121,-1.364,-0.003 (ff),0,,59019 placed,755406,5 antenna nets to the routed stage; 6327 diodes; same figures as rel3
rel4_drt,df11ec7,detailed route,0.084 (extracted),,-0.087 (ff extracted),,0 router violations,59153 placed,755741,antenna nets by round 67/7/2/1/1 (rel3 65/7/0: detailed routing did not repeat across machines); 2385 s; own clock check on the extracted routes: 119 registers over 0.5 ns of the mean at ss
rel4_finish,df11ec7,ECO and finish (extracted),0.075,0,0.059 (ff),,0 router violations,59385 placed,758605,flow's count 54 slew and 2 capacitance violators at ss: 13 clock-leaf inputs and 7 diodes at up to 1.95 ns behind trunk nets on met1; 27 macro inputs at up to 0.64 ns; not signed off (superseded by rel5)
a1_rel4,df11ec7,A1 ECO on rel4,,,,,0 router violations,,,2 antenna nets left on ECO nets (a1_check_tile_seed1_7 and clear_seed[4]) after three routes; li1 0 changes left
tr1,df11ec7 + lift (trial),detailed route (trial from rel4's global route; 6 threads),0.105 (extracted),,,,0 router violations,59171 placed,755786,18 trunk nets' guides lifted from met1/met2 (8590 um); own clock check at ss: 68 registers over 0.5 ns of the mean (rel4 119); clknet_7_113 and 7_124 still on met1 after the antenna rounds routed them again
tr2,5c92e05 + macro input buffers (trial),routed repair and finish (trial on rel4's detailed routes; 4 threads),0.144,0,0.069 (ff),,0 router violations,59445 placed,758804,72 macro inputs over 0.45 ns buffered beside their pins; macro inputs over 0.5 ns 27 -> 6 (the six had been 0.39 to 0.45 ns before the repairs); slew violators 54 -> 36
rel5_grt,5c92e05,global route,-0.121,-1.364,-0.003 (ff),0,,59019 placed,755406,from rel4's tree database; same figures as rel4
rel5_drt,5c92e05,detailed route,0.105 (extracted),,,,0 router violations,59171 placed,755786,18 trunk nets lifted (8591 um) and 2 then 1 more after the antenna rounds' global routes; antenna nets by round 65/4/1/1/1; own clock check at ss: every register within 0.5 ns of the mean (spread 0.915 ns); 2090 s
rel5_eco1,e7a4cdc,routed repair (superseded),,,,,0 router violations,59446 placed,758519,132 macro inputs buffered; one antenna net (net6452 into place6451/A; met1 476 of 400) left after four diode rounds
rel5,53326f8,routed repair and finish (extracted),-0.023,-0.023,0.098 (ff),,0 router violations,59446 placed,758519,antenna nets by round 24/1/1/1/1 then 0 after one lift round; flow's count 42 slew and 1 capacitance violators at ss; make finish at 75eb576 reruns no stage
probe_rel5,53326f8,sign-off (slack clocks electrical antenna),-0.023,,0.084,,,,,clocks and antenna pass; hold rows and the clocks row had nothing under them
signoff_rel5,75eb576,sign-off (recorded),-0.023,-0.023,0.084,0,0,41384 synth / 59446 placed,758519,SIGNOFF OPEN: 26 pass incl. clocks (port skew within 0.5 ns) antenna drc lvs gatesim ir (power 146.5 mW); open: slack (one endpoint at ss) and electrical (42 slew 1 capacitance); 21 min
own_rel5,75eb576,own checks,,,,,,,,scan shift (8 chains) reset four-state and floorplan pass; clock check passes at ff and fails at ss on u_sig_b1.u_sram/clk0 (0.701 ns ahead of the mean for 1.0 within 0.25)
tr3,53326f8 + A1 reroute trials,A1 ECO (trials on rel5's A0; 6 threads),,,,,310 router violations,,,DRT-1231 on u_prim_in.dropped[11]_reg/RESET_B remedied by destroying its net's wires and the cell's class access points; 310 shorts among the seed nets at y 828 um stayed through four routes also with every violation net routed again globally (not kept)
a1_rel5,a764f36,A1 ECO on the release A0,-0.023,-0.023,0.098 (ff),,310 router violations,59446 placed (no cell added),758519,spares 2 and 27; 0 antenna nets; li1 0 changes left; spare count PASS; layout XOR through li1 empty on 32 layers
signoff_a1_rel5,a764f36,A1 sign-off (recorded),-0.023,-0.023,0.084,,0,41554 synth / 59446 placed,758519,SIGNOFF FAIL: 27 pass incl. equiv frozen drc lvs routing antenna gatesim bench mutants; fail slack (the A0 endpoint) and electrical (86 slew pins worst spare_x16_y7_xor2_0/B 2.496 ns; 16 capacitance worst place7292/X 136.4 fF); the router's 310 violations are not DRC errors at sign-off
views_rel5,a764f36,hand-off views of A0 and A1,,,,,,,,make views-a0 and views-a1 built (GDS LEF Liberty and SPEF at ss tt ff netlist SDC of both modes); clk insertion 4.372/2.481/1.640 ns at ss/tt/ff on A0
ci_7a64,7a6422a (clean clone),CI (make ci THREADS=8; empty HOME),,,,,,,,passed in 801 s
tr4,f82b8b5 to 014c72a (trials),second routed repair pass on rel5's first pass (4 threads),0.175,0.000,0.101 (ff),,0 router violations (fifth try),59485,758914,first try stopped on DRT-1231 at u_prim_in.dropped[11]_reg/RESET_B; routing again in the same session left 1209 shorts through 64 iterations; pin_access before the route did not prevent the stop; moving the cell 1.38 um and routing in a new session gave 0 violations; extracted after: 0 slew 0 capacitance (not kept)
rel6b,014c72a with rel5's islands,fallback: rel5's detailed route and both repair passes (8 threads),,,,,,,,stopped once rel6 was through the second pass
rel6,014c72a (make finish reruns nothing at 4d53ffb),A0 from synthesis to GDS with the second repair pass (8 threads),0.145,0.000,0.102 (ff),0,0 router violations,59497,759343,XOR islands at the A1 gates' loads; first pass 224 slew 18 cap before; second pass 42 slew 2 cap before and 0/0 after; no DRT-1231 stop; place 8 min cts 4 grt 3 drt 30 eco 28 eco2 9 finish 1
signoff_rel6,bc796d9 with the slack and electrical pending rows removed (4d53ffb),A0 sign-off (recorded; second run),0.145,0.000,0.076,,0,41384 synth / 59497 placed,759343,SIGNOFF PASS: 29 passed; the first run on the same database failed only on the stale slack and electrical pending rows (nothing failed under them) and was stopped
a1_rel6,bc796d9,A1 ECO on rel6's A0,0.146,0.000,0.103 (ff),,0 router violations,59497 placed (no cell added),759343,spares 2 and 27 (fold B sweep island 9 and check signature island 18); 0 slew 0 capacitance on flow extraction; 0 antenna nets after one lift round; li1 0 changes left; no DRT-1231 stop; 10 min
signoff_a1_rel6,bc796d9,A1 sign-off (recorded),0.146,0.000,0.080,,0,41554 synth / 59497 placed,759343,SIGNOFF PASS: 30 passed incl. equiv frozen drc lvs slack electrical
own_rel6,bc796d9,own checks on rel6's A0,,,,,,,,scan sim 8 chains PASS; reset xsim 884 PASS; floorplan PASS (378 windows 414 islands 3.27% 48.2%); clock check FAIL at ss on u_list0.u_sram/clk0 and clk1 (0.290 and 0.263 ns ahead; 0.0 within 0.25 wanted) and PASS at ff; spare count PASS; layout XOR through li1 empty on 32 layers
views_rel6,f0919cf,hand-off views of A0 and A1,,,,,,,,make views built (GDS LEF Liberty and SPEF at ss tt ff netlist SDC of both modes; one corner a session); clk insertion 4.312/2.447/1.620 ns and ring_clk 4.579/2.499/1.631 ns at ss/tt/ff on A0
ci_f091,f0919cf (clean clone),CI (make ci THREADS=8; empty HOME),,,,,,,,passed in 828 s
ci_647f,647f623 (clean clone),CI (make ci THREADS=8; empty HOME),,,,,,,,passed in 794 s
rel7_eco2,9f18b7d (machine replaced; build folder empty),A0 from synthesis through the second routed repair pass with the routed macro clock step (8 threads),0.229,0.000,0.079 (ff),0,0 router violations,59546,759496,stages through global route equal rel6's; macro clock worst share 1.09 to 0.37 (pass 1) and 0.87 to 0.35 (pass 2); first try stopped on DRT-0222 (tap chain buffers left without load) and second on DRT-1231 with no legal place (fixed in 0053169 and 9f18b7d); 12 slew pins on net7718 at 9_finish
signoff_rel7_try1,0053169 (database of rel7_eco2),A0 sign-off (not recorded; stopped after lvs),0.229,,0.079,,,,,electrical FAIL: 12 pins over 1.5 ns on net7718 (output7718/A 1.579 ns); all else through lvs passed
rel7_eco3a,0053169's parent with an uncommitted first 8_eco3,final targeted ECO first version (register raise),0.242,0.000,0.015 (ff),,0 router violations,59556,759533,raised u_checker.near_sig_a[16]_reg and spares one tree level: hold +0.015 ns at ff and 5 slew pins 1.66 ns on clknet_7_43; discarded before sign-off
rel7_eco3_80um,0053169,final targeted ECO: net split and spares within 80 um,0.229,0.000,0.079 (ff),,0 router violations,59547,759511,no leaf within 80 um for the late spares; own clock check FAIL at ss on spare_x1_y17_dff (+0.502 ns); its sign-off and A1 were stopped
rel7_eco3b,2673f6a,final targeted ECO with the spare moved within 300 um,0.229,0.000,0.079 (ff),,0 router violations,59547,759511,own clock check PASS at ss and ff; sign-off routing FAIL (short of clknet_leaf_378's old wire at spare_x1_y17_dff/CLK on li1 and met1); sign-off stopped after routing
rel7,afca1de (make finish reruns nothing at the commit of this row),A0 final: 8_eco3 with the moved spare's old leaf routed again,0.229,0.000,0.079 (ff),0,0 router violations,59547,759511,net7718 split; spare_x1_y17_dff to clknet_leaf_379; 0 slew 0 capacitance; place 6 min cts 5 grt 3 drt 34 eco 30 eco2 11 eco3 5 finish 2
signoff_rel7,afca1de,A0 sign-off (recorded),0.229,0.000,0.079,,0,41384 synth / 59547 placed,759511,SIGNOFF PASS: 29 passed; power 146.56 mW
a1_rel7,afca1de,A1 ECO on rel7's A0,0.229,0.000,,,0 router violations,59547 placed (no cell added),759511,spares 2 and 27; 1 antenna net after route 1 and 0 after route 2; li1 0 changes left (2 pads restored); one route session; 10 min
signoff_a1_rel7,afca1de,A1 sign-off (recorded),0.229,0.000,0.083,,0,41554 synth / 59547 placed,759511,SIGNOFF PASS: 30 passed incl. equiv frozen drc lvs slack electrical; power 146.70 mW
own_rel7,afca1de,own checks on rel7's A0,,,,,,,,scan sim 8 chains PASS; reset xsim 884 PASS; floorplan PASS (378 windows 414 islands 3.27% 48.2%); clock check PASS at ss (latest register +0.491 ns spread 0.978; macro pins within 0.09 ns of offsets) and ff; spare count PASS (2 and 27); layout XOR empty on 32 layers; every self-test fails on its bad input
views_rel7,afca1de,hand-off views of A0 and A1,,,,,,,,make views built both (one corner a session); clk 4.328/2.449/1.626 ns and ring_clk 4.588/2.498/1.629 ns at ss/tt/ff on A0
ci_eb98,eb98b0c (clean clone),CI (make ci THREADS=8; empty HOME),,,,,,,,passed in 938 s
leaf_rel7_test,a6346f1 (working copy),first routed repair pass with the new leaf step on rel7's 8_drt database (4 threads; stopped in its route),0.141 (estimate),0.000,0.100 (ff estimate),,,,,"leaf step on rel7's routes: registers -0.468..+0.448 ns to -0.334..+0.266 ns of the mean at ss (estimate); 75 early leaves delayed, 38 late raised, 180 delay buffers; 8 nets unrouted only because a pin left them; setup and hold after repair as in rel7"
cts_trial1,a6346f1 (working copy) with the first shift SDC,tree stage on rel7's 5_scan with 1.5 ns between the clocks in shift (8 threads),-0.422,-9.646,-1.040 (ff shift),,,52516,733468,"shift hold repair resized 36 cells and broke the functional 12.307 ns bound of access_addr to staging by 0.42 ns at ss, with ring-to-core hold still 1.04 ns short (scan_out[7]); stopped; led to taking functional D pins off the shift hold check and the chain-end lockup"
so_timing_shift_rel7,7517ec4 (SDC only),sign-off timing alone on rel7's layout with the new shift SDC (--only timing),0.229,,,,,,,"sdc constrained exceptions clocks pass; slack fails only output_hold/shift at tt (-0.583 ns) and ff (-0.950 ns) on scan_out[7] from u_ring_reset_sync.reset_stage2_reg, which rel7 has no chain-end lockup for"
trial2,de697dc (working copy),"A0 from rel7's placement: scan with the chain-end lockup, tree, global and detailed route and the first pass's edits (8 threads)",-0.230 (grt),,0.081 (ff grt),0,,58937,755542,"first pass leaf step: registers -0.459..+0.741 ns before, -0.384..+0.418 after (estimate): gated log_slot and hold_clk branches 0.55-0.74 ns late behind buffers added after their gates were placed; worst clock pin 218.5 ps at ss on mask_group[2] leaves, whose dummy loads stayed at the old place; stopped"
rel8_part1,de697dc then caf4ad4,release run from an empty build folder (make signoff RECORD=--record; 8 threads),,,,,,,,"synthesis to 8_drt; stopped at 8_drt when trial2 showed the two tree faults; the same folder went on at 0006865, which reran from 6_cts"
a1_resume_rel7,caf4ad4 (resume test on rel7's A0),A1 ECO stopped on purpose and resumed (make a1-resume-selftest; 4 threads),0.229,0.000,0.083 (ff),,0 router violations,59547 placed (no cell added),759511,"DRT-1231 on _15779_/C (A1_TEST_BLOCK_PIN) with exit code 3; session 2 resumed and routed with 0 violations; DEF and netlist equal rel7's A1; the resume path's a0_vias fault fixed; 140 s + 540 s; with the hook off the target fails as it must"
rel8_part2,0006865 (the same build folder as rel8_part1),"release run, tree stage to the second routed pass (8 threads)",0.146 (8_drt extracted),0.000,0.000 (ff 8_drt extracted),0,0 router violations,,,"tree stage: 67 leaf buffers moved to their pins, 16 near buffers, 102 registers over 0.30 ns late (estimate, 221 in rel7); first pass raised 31 leaves from 0.25 ns late straight onto the net above (clknet_5_11_0 9 to 23 loads, a 1.4 mm wire from leaf 378): estimate -0.283..+0.221 ns, but on its routes the second pass found -0.391..+0.753 ns with untouched leaves 0.4-0.5 ns late; stopped in the second pass"
rel8_part3,0874291 (the same build folder),"release run, first routed pass to the final targeted ECO (8 threads)",0.298 (second pass extracted),0.000,0.085 (ff second pass extracted),0,0 router violations,,,"first pass leaf step -0.448..+0.736 to -0.288..+0.354 ns (estimate, 10 leaves raised); second pass found -0.348..+0.960 ns on the routes and left +0.723 ns (estimate) on top-edge spares; 17 and 5 nets unrouted only because a pin left them; final targeted ECO moved 5 spares but left two at +0.601 ns and stopped on two loadless near-buffer nets"
rel8,65cd496 (the same build folder; final targeted ECO to final database and A1 ECO),"release run, last part (8 threads)",0.282,0.000,0.069 (ff),0,0 router violations,59944,761107,"final targeted ECO moved 7 spares from over +0.40 ns (latest estimate +0.447 ns, u_checker.near_sig_a[27]_reg); A1 ECO one session, 0 router violations"
signoff_rel8,65cd496,A0 sign-off of the release run (make signoff RECORD=--record),0.282,0.000,0.069,,0,59944 placed,761107,"SIGNOFF FAIL: 27 passed, crossings failed on the static entry for u_ring_reset_sync.reset_stage2_reg to scan_out, which now goes through scan_lockup_7_1; clock slew 133.81 ps at tt (spare_x5_y12_dff); core port skew 0.297/0.176/0.119 ns at ss/tt/ff; power 148.37 mW; drc lvs ir clean"
so_cross_rel8,9ab4b3c (rel8's layout),sign-off crossings alone with the corrected entry (--only crossings),,,,,,,,"PASS 9 of 9"
ci_9ab4,9ab4b3c (clean clone),CI (make ci THREADS=8; empty HOME),,,,,,,,passed in 897 s
ci_4413,4413f0c (clean clone),CI (make ci THREADS=8; empty HOME),,,,,,,,passed in 885 s
own_rel8,65cd496,own checks on rel8's A0 (in make signoff),,,,,,,,"scan sim 8 chains PASS; reset xsim PASS; floorplan PASS (382 windows 414 islands 3.27% 48.2%); clock check PASS at ss (spread 0.718 ns; macro room 0.343 rising 0.342 falling) and ff (room 0.243 / 3.433)"
eco3_span_rel8,2ac286d (working copy),"final targeted ECO with the span rule on a copy of rel8's second pass, to GDS (4 threads)",0.282,0.000,0.069 (ff),,0 router violations,,,"first form chose by span before the guard and left spare_x2/x3/x4_y17 at +0.60 ns (stopped); final form: worst clock pin 121.58 ps at tt (clknet_leaf_378, span 466 um) against rel8's 133.81 ps (leaf 370, 567 um); own clock check PASS, window 0.429 ns at ss (u_checker.near_sig_a[24]_reg)"
clock_slew_rel8,de697dc's scripts/clock_pin_slew.tcl,clock pin slew on signoff_rel8 (make clock-slew; 400 pins at tt),,,,,,,,"worst 210.41/133.81/99.07 ps at ss/tt/ff at spare_x5_y12_dff (leaf 370); spare_x28_y6_dff 106.8 ps at tt; the three worst leaves are the three that 8_eco3 gave spares"
rel9,9f1787e then 2ac286d (moved during 8_drt; no stage that had run reads the changed files),"release run from an empty build folder: make signoff RECORD=--record (8 threads)",0.320,0.000,0.055 (ff),0,0 router violations,59984,761394,"exit 0 after 10340 s; GDS after 2 h 02 min; place 9 min scan 2 cts 5 grt 4 drt 38 eco 33 eco2 21 eco3 8 finish 1; 8_eco3 moved 9 spares within 350 um, left 12 functional registers at +0.401..+0.496 ns"
signoff_rel9,2ac286d (rel9's A0),A0 sign-off (recorded),0.320,0.000,0.055,,0,41384 synth / 59984 placed,761394,"SIGNOFF PASS: 28 passed (lock n/a outside the workspace, see so_lock_rel9); clock slew 113.79 ps at tt (spare_x28_y6_dff); core port skew 0.358/0.212/0.137 ns at ss/tt/ff; power 148.58 mW; ir 1.23%"
own_rel9,2ac286d (rel9's A0),own checks on A0 (in make signoff),,,,,,,,"scan sim 8 chains PASS; reset xsim 884 PASS; floorplan PASS (382 windows 414 islands 3.26% 48.2%); clock check PASS at ss (window 0.490 ns at u_checker.near_sig_a[24]_reg, -0.327..+0.490; macro rise room 0.351 fall room 0.348) and ff (window 0.172)"
a1_rel9,2ac286d,A1 ECO on rel9's A0,0.307,0.000,0.054 (ff),,0 router violations,59984 placed (no cell added),761394,"spares 2 and 27; 80 nets touched; one route session; 0 antenna nets; li1 137 vias moved, 1 pad restored, 0 changes left; 359 s"
signoff_a1_rel9,2ac286d,A1 sign-off (recorded),0.307,0.000,0.054,,0,41554 synth / 59984 placed,761394,"SIGNOFF PASS: 29 passed incl. equiv frozen drc lvs slack electrical; power 148.72 mW; spare count PASS (2 and 27); layout XOR empty on 32 layers"
so_lock_rel9,2ac286d (project checkout),signoff run --only lock for tile_binner and tile_binner_a1,,,,,,,,"PASS 2 of 2 each; the release clone had no locked limits beside it, so its sign-offs list lock as not applicable"
views_rel9,2ac286d,make views on rel9's A0 and A1,,,,,,,,"clk 4.381/2.481/1.645 ns and ring_clk 4.491/2.437/1.596 ns at ss/tt/ff on A0; A1 within 0.006 ns; 627 s"
clock_slew_rel9,2ac286d,make clock-slew on signoff_rel9,,,,,,,,"worst 173.36/113.79/82.88 ps at ss/tt/ff, spare_x28_y6_dff on clknet_leaf_421"
crossings_rel9,453bf57's script on signoff_rel9 (2ac286d's shift constraints),make shift-crossings,,,,,,,,"ring to core setup +6.478/+7.511/+7.870, hold +19.958/+19.196/+18.946 (1 endpoint); core to ring setup +16.107/+17.160/+17.616, hold +19.236/+18.983/+18.891 (1 endpoint), ss/tt/ff"
crossings_rel7,453bf57's script on signoff_rel7,make shift-crossings with release 1.1's shift constraints (CROSS_SDC),,,,,,,,"ring to core hold +0.979/+0.352/+0.159, core to ring hold +3.023/+0.804/+0.100, ring to core setup +27.439/+28.609/+29.025, core to ring setup +15.960/+17.072/+17.551 at ss/tt/ff"
crossings_old_sdc_rel9,453bf57's script on signoff_rel9,make shift-crossings with release 1.1's shift constraints,,,,,,,,"core to ring hold -1.554/-1.501/-1.516 (u_ring.ack_toggle_reg to u_ack_sync stage 1 D, off the check in this release's shift constraints); ring to core hold +0.490/+0.108/+0.029"
release_paths_rel9,453bf57,make release-paths RECORD_RUN=signoff_rel9,0.320,,0.055,,,,,"first try stopped on a line it could not parse ('time borrowed from endpoint', the new lockup latch's path); the parser now reads the time borrowing block, and its self-test fails an unknown line there"
ci_a8dc,a8dcc5d (clean clone),CI (.ci/run; empty HOME),,,,,,,,passed in 973 s
eco3_functional_rel9,a8dcc5d (working copy; not committed),"final targeted ECO on a copy of rel9's second pass, also moving late functional registers where hold from them keeps 0.15 ns at ff and setup into them 0.30 ns at ss on the estimate (4 threads)",,,,,,,,"moved 9 of 12 u_checker.near_sig_a registers to +0.198..+0.287 ns (estimate); near_sig_a[24] (+0.496), [27] (+0.488), [23] (+0.458) and [12] (+0.470) found no leaf within the aim, the span and the slack floors, so the window would stay about 0.49 ns; 8 of the moves piled onto clknet_leaf_370; its route session was still in pin access after 40 min and was stopped"
a0eq,0121eed (working copy of it),"A0 make place and make cts at 8 threads in an empty folder, with the B0 flow variables at their defaults",,,,,,,,"1_synth.v, 2_floorplan.odb, 3_pdn.odb, 4_place.odb and .def and 5_scan.odb byte-equal to rel9's; 6_cts.odb differs at one byte offset as rel8's did from rel9's, its log and figures are equal"
gates_a0rtl,0121eed (working copy of it),"A0's RTL with CLOCK_GATES=1, place and tree stage (4 threads); power estimate at the tree stage",0.022,0.000,0.038,0,,53788,662952,"76 gates added by synthesis, 832 port registers kept; 2,091 hold buffers; register mean about 6.8 ns at ss (A0 4.96); power estimate 92.53 mW (A0 at the same stage 138.97)"
power_a0_cts_rel7,0121eed,make power-estimate on build/flow (rel7) at 6_cts,,,,,,,,"138.97 mW: registers 41.58, clock 36.36, macros 57.03 (30.00 fixed), combinational 4.00; sign-off on the routed rel9 gave 148.58"
b0_macro_gates,7fa8099,"B0's RTL without CLOCK_GATES (macro gates only), place and tree stage (4 threads)",-2.087,,,0,,,,"placement WNS -2.087 ns on u_fold_a/w_data: the stage enables became hold multiplexers in the fold loop; power estimate at the tree stage 115.07 mW (macros 33.78)"
ctstrial_t1..t4,7fa8099 (trial copies of 6_cts.tcl),"tree stage variants on gates_a0rtl's scan database (4 threads)",,,,,,,,"gates held back and hung on the register tree: 5,679 registers late, 2,283 trim buffers (dropped); gates with copies and -no_insertion_delay: 6,591 late; copies with default settings: 1,253 late, register mean 6.38 ns (kept); copies with macro clustering 16 in 150 um: 706 late but 3,911 early and 724 trim buffers"
b0_place,7fa8099,make b0-place (8 threads),-0.601,,,0,,,,"86 gates added by synthesis, 832 port registers; utilization 44.21%, spares 4.31%; worst u_sig_b1 to u_fold_b/w_data"
b0_cts,bfd4e76,make b0-cts (8 threads),0.032,0.000,0.053,,,52239,658515,"12 macro pins behind their own gates; 69 gates split by 376 copies; 4,351 registers more than 0.30 ns late of the mean; 4 macro pins off their offset by 0.1 ns (u_sig_a pins 0.12 to 0.23 ns late); fold loop +0.10 ns at ss; 1,478 hold buffers; power estimate 61.48 mW (b0_6_cts); the workload passes on this netlist"
b0_grt,bfd4e76,make grt on build/b0 (8 threads),-0.208,-1.615,0.096,0,,57589,679677,"A0 at the same stage (rel9): -0.382 ns setup, +0.103 ns hold"
ci_bfd4,bfd4e76 (clean clone),CI (.ci/run; empty HOME; A0 and B0 side by side),,,,,,,,"passed in 1142 s, with b0's detailed routing running on the same machine at 8 threads; B0 function checks: bench 16/16, coverage 3/3, mutants pass (survivors 11, 98, 103); B0 early check and floorplan check pass; lock not applicable in the clone"
so_lock_b0,bfd4e76,signoff run --only lock for tile_binner, tile_binner_a1 and tile_binner_b0 in the project's checkout,,,,,,,,each 3 of 3 items pass
b0_drt,bfd4e76,make b0-finish (8 threads) to detailed routing,,,,,0,57728,680025,"0 router violations; 73/6/0 antenna nets by round; 1,928 s"
b0_r1,bfd4e76 (flow); B0 RTL of 7fa8099,make b0-finish (8 threads) from b0_cts,0.101,,0.060,0,0,59746,693220,"first routed pass of B0; routed leaf step: registers -1.029..+0.678 ns before, -0.394..+0.718 ns after at ss; runs/b0_r1.rst"
signoff_b0_r1,51ec017,signoff run signoff/tile_binner_b0.toml (not recorded),0.101,,0.060,,,,,"28 pass; clocks fails (port skew 0.551 ns, u_setup_b/mul2_box[4]_reg) and record fails (no B0 row); power 68.42 mW (goal at most 100 met); drc, lvs, ir, antenna, equiv, gatesim pass"
own_b0_r1,51ec017,make own-checks with B0's variables on b0_r1,,,,,,,,"scan sim 8 chains pass, reset xsim 884 checks pass, floorplan passes; clock check fails at ss (155 registers over 0.5 ns, worst +0.637 ns, insertion 6.270 ns) and passes at ff; macro room 0.209 ns rising, 0.197 ns falling at ss"
power_b0_r1,51ec017,make power-tables on signoff_b0_r1,,,,,,,,"macros 33.81 (3.69 from clock pins), clock 22.47, registers 7.35, combinational 4.80 mW; spares the largest unit at 7.29 mW"
clock_slew_b0_r1,3354435,make clock-slew RECORD_SIGNOFF=build/signoff/tile_binner_b0,,,,,,,,"tt: registers 121.4 ps at worst (u_ring), macros 72.3 ps, gate clock pins 376.4 ps (seven gates on clknet_4_14__leaf_clk_buffered_regs) and 313.1 / 280.7 ps (u_sig_a1 and u_sig_b1 write gates); ss 579.6 ps, ff 272.1 ps at the same gate"
ci_3354,3354435 (clean clone),CI (.ci/run; empty HOME; A0 and B0 side by side),,,,,,,,"passed in 1047 s; the commits after it change only README.rst, runs/ and signoff/pending (signoff lock passes with the new rows)"
bench_rtl24b,19c3549 (working copy),make bench on the mended RTL before the new tests,,,,,,,,"12 of 12 runs pass in 8.0 s"
tb24,0cd4a47 (working copy),new tests against the RTL of 927be87 and 19c3549,,,,,,,,"927be87: ring_reset fails (no error reply after the response at 6 idle cycles), config fails (bank 1 not dispatched in 15000 cycles, STATUS 9a), ring-timed fails (8 writes answered normally at 0.710-0.885 ns before the edge); 19c3549: all pass, make bench 12 of 12 in 7.8 s; a1-bench 12 of 12"
rdc24,19c3549,make reset-crossings and make reset-crossings-selftest,,,,,,,,"3 crossings on one clock, all allowed (launch_pulse to req_toggle, first stages of u_req_seen_sync and u_core_down_sync); on 927be87's ring node req_toggle into access_state and ack_expected are not allowed; 19 s each"
fn24,0cd4a47,"signoff run signoff/tile_binner.toml --only lock,design,bench,mutants,coverage -j 2",,,,,,,,"5 pass: bench 16 of 16 items; mutants 30/30 and 17/20 (survivors 99, 100, 105); lines 99.43%, branches 99.08%; 574 s"
rel10a,19c3549,"make -j2 signoff THREADS=8 B0_THREADS=6 from an empty build folder in a clone (stopped after A0's sign-off found the sdc fault)",0.351,0.000,0.084 (ff),0,0 router violations,57892,752360,"A0: place -0.454 (46.41% over the L), cts -0.040, grt -0.237, drt 0 violations, eco2 extracted +0.166, eco3 extracted +0.355; GDS after about 1 h 45 min; A0 sign-off passed every check it reached but sdc (derate/func and derate/shift: the early cell_check derate of 0.90 reads as help); own checks and A1's steps not reached"
b0_rel10a,19c3549,B0 in rel10a (6 threads),-0.236,-0.362,0.070 (ff),0,0 router violations,59926,693799,"place -0.553 (44.21%), cts -0.014, grt -0.519, eco extracted -0.558, eco2 -0.150 (estimate +0.101), eco3 -0.236 on u_sig_b1 dout1[2] to u_fold_b/w_data[23]: the XOR tree's driver buf_16 sits 470 um from its seven loads and the xnor3_2 after it takes 1.53 ns"
signoff_b0_rel10a,19c3549,signoff run signoff/tile_binner_b0.toml (not recorded),-0.236,,0.070,,0,36830 logic / 59926 placed,693799,"fails slack (setup -0.236 ns at ss, 3 endpoints), clocks (register clock pins up to 177.18 ps at tt on u_ring.line_valid_reg, 15 pins over 150; the port-skew pending row is stale: 0.305 ns), sdc (as rel10a), record; power 68.55 mW (macros 33.80, clock 22.60, registers 7.37, combinational 4.78); ir 0.51%; drc, lvs pass"
own_b0_rel10a,19c3549,make own-checks with B0's variables on b0_rel10a,,,,,,,,"clock check fails at ss (64 registers over 0.5 ns, worst u_walk_b/walk_entry[63]_reg +0.700 ns) and passes at ff"
clock_slew_b0_rel10a,5d58346,make clock-slew SLEW_CORNERS=tt_025C_1v80 on signoff_b0_rel10a,,,,,,,,"gate clock pins up to 350.5 ps at tt (u_walk_b/clock_gate_8_copy1 and 34 others on clknet_leaf_61_clk_buffered)"
macro_hold_rel10a,5d58346,make macro-hold on A0's sign-off folder of rel10a,,,,,,,,"+0.405 ns at u_list0.u_sram/din0[27] at ff"
ci_5d58,5d58346 (clean clone),CI (.ci/run; empty HOME; A0 and B0 side by side; run at nice 10 beside the rel10 build),,,,,,,,"passed in 1439 s, with reset-crossings, ring-timed and their self-tests; the later commits change flow/8_eco3.tcl, which CI's flow through placement does not reach, and the records"
e3swap_b0,291acdc (working copy),"8_eco3's head through the swap step on b0_rel10a's 8_eco2 database, stopped after the step",0.087,0.000,0.070 (ff),,,,,"u_fold_b/_2295_ inputs A and B swapped: setup at ss -0.236 to +0.087 ns, 42 s"
rel10,98a7b78 then 291acdc (moved during the routed repairs; the final targeted ECO ran at 291acdc),"make -j2 signoff THREADS=8 B0_THREADS=6 from an empty build folder in a clone",0.294,0.000,0.077 (ff),0,0 router violations,57869,752312,"A0: place -0.454, routed repairs extracted +0.016, +0.275, +0.294; GDS after about 1 h 40 min; A1's ECO on it: 2 and 27 spares, one route session, 0 router violations, 1 new antenna net (clear_seed[6]); layout XOR empty on 32 layers; a stray make reran A0's stages 1-7 in place 09:21-09:44 (runs/rel10.rst)"
signoff_rel10,98a7b78 (rel10's A0),A0 sign-off in the make,0.294,0.000,0.077,,0,41544 synth / 57869 placed,752312,"SIGNOFF FAIL: 29 passed, record failed (wire length 3.2366e6 against release 1.2's 3.3214e6)"
rec_a0_rel10,291acdc (rel10's A0),"signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions",0.294,,0.077,,,,752312,"A0's rows of runs/signoff.csv renewed: 8 passed (PARTIAL)"
signoff_rel10_final,291acdc (rel10's A0),A0 sign-off again on the recorded figures,0.294,0.000,0.077,,0,41544 synth / 57869 placed,752312,"SIGNOFF PASS: 30 passed; power 147.72 mW; ir 1.17%; clock slew 106.85 ps (sign-off); lock passes"
own_rel10,98a7b78 (rel10's A0),make own-checks in the make,,,,,,,,"scan sim 8 chains pass, reset xsim 884 checks pass, floorplan passes (3.30% spares, 414 islands); clock check fails at ss (17 registers over 0.5 ns, worst u_checker.sig_a_word[19]_reg +0.580 ns; macro room 0.361/0.256 ns) and passes at ff"
records_rel10,291acdc,"make clock-slew, shift-crossings, release-paths and macro-hold on signoff_rel10",,,,,,,,"clock pins at tt: gates 128.22 ps (u_mask_log.mask_group[3].u_shown_gate), registers 106.85, macros 55.29; core port registers 0.301/0.177/0.104 ns at ss/tt/ff; shift crossings worst +6.495 ns setup and +18.604 ns hold, none negative; macro hold at ff +0.405 ns"
signoff_a1_rel10,98a7b78 (rel10's A1),A1 sign-off in the make,0.289,0.000,0.077,,0,41523 synth / 57869 placed,752312,"SIGNOFF FAIL: 28 passed; antenna (clear_seed[6] met5 ratio 3120 against 2956), electrical (spare_u_fold_b_sweep_xor_11/X 1.85 ns, 58.49 fF at ss) and record (wire length) fail; power 147.86 mW; spare count PASS; layout XOR PASS on 32 layers"
b0_rel10,98a7b78 then 291acdc,B0 in rel10 (6 threads),-0.105,-0.105,0.081 (ff),0,0 router violations,59727,692694,"place -0.553, grt -0.546, routed repairs extracted -0.612, -0.242, -0.276; final ECO swapped u_fold_b/_2295_ A and B (estimate +0.074), -0.105 after routing"
signoff_b0_rel10,98a7b78 (rel10's B0),B0 sign-off in the make,-0.105,,0.081,,0,36830 logic / 59727 placed,692694,"SIGNOFF FAIL: 27 passed; slack (-0.10472 ns, 1 endpoint) and clocks (ring registers 177.42 ps at tt, 15 pins; the port-skew pending row was stale at 0.295 ns) fail; record open; power 68.57 mW (macros 33.80, clock 22.62, registers 7.37, combinational 4.78); mutants 29/30 and 20/20; drc, lvs, ir pass"
own_b0_rel10,98a7b78 (rel10's B0),make own-checks with B0's variables in the make,,,,,,,,"scan sim 8 chains pass, reset xsim 884 checks pass, floorplan passes (3.51% spares, 414 islands); macro room 0.132 ns rising and 0.004 ns falling at ss; clock check fails at ss (74 registers over 0.5 ns, worst u_walk_b/walk_entry[63]_reg +0.686 ns) and passes at ff; make exited 2 after 191 min (A0's first sign-off record, A1's sign-off and B0's checks)"
ci_6814,6814bc6 (clean clone),CI (.ci/run; empty HOME; A0 and B0 side by side; machine otherwise idle),,,,,,,,"passed in 1150 s; the commit after it changes only README.rst and runs/runs.csv"
a1_trial_rel10b,5da5105 (before the load weight),A1 ECO on rel10's A0 (trial; stopped),,,,,,,,"far seed gates of bits 1 and 2 taken from fold B's island 140 um from their load; stopped after the first route, and the load weight added"
a1_trial2_rel10b,5da5105,A1 ECO on rel10's A0 (trial),0.295,0.000,0.075,,0,57869,752312,"change 2 uses 30 spares; clear_seed[6] lowered from met5 to met3 after the first route; 0 antenna nets after the second route; no slew or capacitance violation"
e3b0,04a7fde,final targeted ECO session on b0_rel10's 8_eco2 (trial),,,,,,,,"swap -0.276 to +0.074 (estimate), 19 cells sized to +0.206 (estimate), ring leaf buffers clkbuf_4 to clkbuf_8"
e3a0,04a7fde,final targeted ECO session on rel10's 8_eco2 (trial),0.294,,0.077,,,,,"no swap, no sizing, no clock pin over 0.20 ns at ss: nothing new"
b0_rel10b_04a7fde,04a7fde,B0 8_eco3 to GDS in rel10's folder (6 threads),-0.160,,0.081 (ff),,0,,,"sizing on the swap's timing did not reach the routed design"
e3b0r2,1033534,second round session on b0_rel10b's 8_eco3 of 421e0be (trial),,,,,,,,"sizing -0.070 to -0.041; u_fold_b/_2295_ and _2385_ split; 4 new cells; +0.101 on the placement estimate"
a0_rel10b,1033534,A0 8_eco3 to GDS in rel10's folder (8 threads),0.294,0.000,0.077 (ff),,0,57869,752312,"8_eco3.odb identical byte for byte to rel10's; 8_eco4 changes nothing; 6_final.def identical to rel10's"
b0_rel10b,1033534,B0 8_eco3 to GDS in rel10's folder (6 threads),0.026,0.000,0.081 (ff),,0,59729,692779,"8_eco3: 8 cells sized (-0.276 to -0.211), one swap, 3 clock buffers sized; extraction -0.070; 8_eco4: 2 cells sized (-0.041), 2 xnor3 split"
a1_rel10b,1033534,A1 ECO on rel10b's A0 (8 threads),0.295,0.000,0.075,,0,57869,752312,"change 1 uses 2 spares, change 2 uses 30; 85 nets touched; 0 antenna nets after two routes; 0 router violations; li1 unchanged"
signoff_rel10b_a0,1033534,A0 sign-off (-j 4),0.294,,0.077,,0,41544 synth / 57869 placed,752312,"SIGNOFF PASS: 30 passed; power 147.72 mW"
signoff_a1_rel10b,51638d8,A1 sign-off with --record (-j 4),0.2945,,0.0753,,0,41523 synth / 57869 placed,752312,"SIGNOFF PASS: 30 passed, record not applicable; power 147.86 mW"
checks_a1_rel10b,51638d8,make spare-count layout-xor,,,,,,,,"spare count PASS (2 and 30 gates, limit 30); layout XOR PASS, 32 layers through li1"
signoff_b0_rel10b,51638d8,B0 sign-off with --record in make b0-signoff (6 threads),0.0259,,0.0814,,0,39621 synth / 59729 placed,692779,"SIGNOFF PASS: 29 passed, record not applicable; register clock pins 129.68 ps at tt; core port skew 0.287 ns at ss; power 68.58 mW; IR 0.51%; mutants control 18/20"
own_b0_rel10b,51638d8,make own-checks with B0's variables in make b0-signoff,,,,,,,,"scan sim 8 chains pass, reset xsim 884 checks pass, floorplan passes (3.51% spares, 414 islands); clock check fails at ss (74 registers over 0.5 ns, worst u_walk_b/walk_entry[63]_reg +0.700 ns) and passes at ff; macro room 0.133/0.005 ns at ss"
clock_slew_b0_rel10b,51638d8,make clock-slew at tt on signoff_b0_rel10b,,,,,,,,"worst 344.52 ps at u_walk_b/clock_gate_8_copy1/CLK (gate) on clknet_leaf_61_clk_buffered"
signoff_a1_rel10b_final,10f7022,A1 sign-off on the recorded figures (-j 5),0.2945,,0.0753,,0,41523 synth / 57869 placed,752312,"SIGNOFF PASS: 31 passed, record passes (20 items)"
signoff_b0_rel10b_final,10f7022,B0 sign-off on the recorded figures (-j 5),0.0259,,0.0814,,0,39621 synth / 59729 placed,692779,"SIGNOFF PASS: 30 passed, record passes (20 items)"
ci_c670,c670727 (clean clone),CI (.ci/run; empty HOME; A0 and B0 side by side; views of rel10b not yet running),,,,,,,,"passed in 960 s"
views_rel10b,ff5fe5d,make views on rel10b (A0 and A1; 8 threads),,,,,,,,"A0: 8_eco3 and 8_eco4 of A0 ran again first (edcef0d changed comments of flow/8_eco3.tcl) and wrote the same databases byte for byte; GDS, LEF, netlists, SPEF and Liberty at ss/tt/ff, SDC of both modes for A0 and A1; insertion clk 4.308/2.437/1.618 ns, ring_clk 4.369/2.379/1.556 ns at ss/tt/ff (A1 within 0.004 ns)"
ci_ef54,ef54db9 (clean clone),CI (.ci/run; empty HOME; A0 and B0 side by side; machine otherwise idle),,,,,,,,"passed in 928 s; the commit after it changes only README.rst and runs/runs.csv"
views_b0_rel10b,ab37256,make views-b0 on b0_rel10b (8 threads),,,,,,,,"GDS, LEF, netlists, SPEF and Liberty at ss/tt/ff, SDC of both modes; insertion clk 5.569/3.120/2.069 ns, ring_clk 5.421/2.928/1.892 ns at ss/tt/ff"
b0_rel10b_again,b1bb91f,B0 8_eco3 and 8_eco4 again at head (6 threads),0.026,,0.081 (ff),,,,,"stamps changed by edcef0d (comments); 8_eco3.odb and 8_eco4.odb identical byte for byte to b0_rel10b, so 9_finish did not run"
ci_c968,c968400 (clean clone),CI (.ci/run; empty HOME; A0 and B0 side by side; machine otherwise idle),,,,,,,,"passed in 987 s; the commit after it changes only README.rst and runs/runs.csv"
eco3_trial_rel10,b609f8f (edits of flow/8_eco3.tcl),late-leaf step on rel10's A0 8_eco2 databases: round 1 routed and extracted in an ad hoc folder (4 threads),0.299,,0.077 (ff),,,,,"6 leaf delay buffers taken out; own clock check passes at ss, farthest +0.391 ns (rel10 +0.580)"
eco3_trial_b0_rel10b,b609f8f (edits of flow/8_eco3.tcl),late-leaf step with net splits on b0_rel10b's 8_eco2 databases (ad hoc folder; 4 threads),,,,,,,,"11 moves and 5 clock nets split; farthest +0.592 ns but register mean 0.032 ns earlier and u_sig_a0 clk1 falling edge +0.011 against -0.020 ns; the split was left out of the flow"
a0_rel11,45f49ef (to 8_eco2) and b609f8f (final ECO),A0 from an empty folder to GDS (8 threads),0.175,0.000,0.091 (ff),,0,58691,754422,"8_eco3: 8 leaf delay buffers taken out, 2 branches moved, 1 spare moved; 8_eco3 and 8_eco4 ran again at 7fd7395 and 3fc0aa9 and wrote the same databases byte for byte"
own_a0_rel11,b609f8f,make own-checks on a0_rel11,,,,,,,,"scan sim 8 chains, reset xsim 884 checks, floorplan (3.29% spares, 414 islands) pass; clock check passes at ss (farthest spare_x2_y17_dff +0.414 ns) and ff; macro room 0.217/0.274 ns at ss"
signoff_a0_rel11,b609f8f,A0 sign-off with --record (-j 4),0.17488,,0.090549,,0,41488 synth / 58691 placed,754422,"SIGNOFF PASS: 29 passed, record not applicable; power 147.8 mW; IR 1.17%; core port skew 0.314 ns at ss; clock pins 118.66 ps at tt"
records_a0_rel11,7fd7395 (clock-slew) and 3fc0aa9,make clock-slew shift-crossings macro-hold on signoff_a0_rel11,,,,,,,,"clock pins 118.66 ps at tt (u_ring.launch_pulse_reg); shift crossings worst +5.902 ns setup, +18.515 ns hold; macro hold at ff +0.410 ns"
removal_rel11,3fc0aa9,ad hoc STA of u_ring.launch_pulse_reg/RESET_B on a0_rel11's final database and extraction (func.sdc),,,,,,,,"removal from u_ring.u_core_reset_ring.reset_stage2_reg +0.776 ns at ff and +5.084 ns at ss; worst removal into the pin +0.442 ns at ff (ring reset)"
a1_rel11,b609f8f,A1 ECO on a0_rel11 (8 threads),0.176,0.000,0.094,,0,58691,754422,"change 1 uses 2 spares, change 2 uses 27; 80 nets touched; 0 antenna nets; 0 router violations; li1 unchanged"
checks_a1_rel11,b609f8f,make spare-count layout-xor,,,,,,,,"spare count PASS (2 and 27 gates, limit 30); layout XOR PASS, 32 layers through li1"
signoff_a1_rel11,b609f8f,A1 sign-off with --record (-j 4),0.17557,,0.093892,,0,41595 synth / 58691 placed,754422,"SIGNOFF PASS: 30 passed, record not applicable; power 148.0 mW"
b0_rel11_first,45f49ef (to 8_eco2) and b609f8f,B0 from an empty folder to GDS (6 threads),0.106,,-0.027 (ff),,,,,"late-leaf step moved 7 gates onto delaynet_32_core_clk; scan paths into u_setup_a/edge_entry missed hold; own clock check +0.628 ns; stopped before sign-off"
b0_rel11_second,7fd7395,B0 8_eco3 and 8_eco4 again (6 threads),0.100,,-0.013 (ff),,,,,"one move for each net; hold -0.013 ns after 8_eco3's routes (u_setup_a/clock_gate_9's scan paths); stopped in 8_eco4"
b0_rel11,3fc0aa9,B0 8_eco3 to GDS (6 threads),0.100,0.000,0.040 (ff),,0,59430,691180,"8_eco3: 4 leaf delay buffers taken out, 4 branches moved, 19 hold buffers; 8_eco4: 2 hold buffers"
signoff_b0_rel11,3fc0aa9,B0 sign-off with --record (-j 4),0.10002,,0.040472,,0,39657 synth / 59430 placed,691180,"SIGNOFF PASS: 29 passed, record not applicable; power 68.29 mW; IR 0.51%; core port skew 0.336 ns at ss; register clock pins 134.4 ps at tt; mutants control 18/20"
own_b0_rel11,3fc0aa9,make own-checks with B0's variables,,,,,,,,"scan sim 8 chains, reset xsim 884 checks, floorplan (3.52% spares, 414 islands) pass; clock check fails at ss (14 registers over 0.5 ns, worst u_list_writer.sweep_tile[6]_reg +0.631 ns), passes at ff; macro room 0.300/0.318 ns at ss"
clock_slew_b0_rel11,3fc0aa9,make clock-slew at tt on signoff_b0_rel11,,,,,,,,"worst 325.70 ps at u_sig_a1.u_wr_gate.u_icg/CLK (gate) on u_sig_a1_u_sram_clk0_clock_tap_net"
ci_3fc0,3fc0aa9 (clean clone),CI (.ci/run; empty HOME; A0 and B0 side by side; three sign-offs running beside it),,,,,,,,"passed in 1251 s"
signoff_a0_rel11_final,3fc0aa9,A0 sign-off on the recorded figures (-j 4),0.17488,,0.090549,,0,41488 synth / 58691 placed,754422,"SIGNOFF PASS: 30 passed, record passes"
signoff_a1_rel11_final,3fc0aa9,A1 sign-off on the recorded figures (-j 4),0.17557,,0.093892,,0,41595 synth / 58691 placed,754422,"SIGNOFF PASS: 31 passed, record passes"
views_rel11,3fc0aa9,make views on rel11 (A0 and A1; 4 threads),,,,,,,,"GDS, LEF, netlists, SPEF and Liberty at ss/tt/ff, SDC of both modes; insertion clk 4.248/2.409/1.599 ns, ring_clk 4.391/2.390/1.564 ns at ss/tt/ff (A1 within 0.001 ns)"
views_b0_rel11,3fc0aa9,make views-b0 on b0_rel11 (4 threads),,,,,,,,"insertion clk 5.574/3.116/2.072 ns, ring_clk 4.985/2.688/1.760 ns at ss/tt/ff"
signoff_b0_rel11_final,3fc0aa9,B0 sign-off on the recorded figures (-j 4),0.10002,,0.040472,,0,39657 synth / 59430 placed,691180,"SIGNOFF PASS: 30 passed, record passes"
rel11_again,946fb3b,A0 and B0 8_eco3 and 8_eco4 again at head (8 and 6 threads),,,,,,,,"8_eco3.odb and 8_eco4.odb identical byte for byte to a0_rel11 and b0_rel11, so 9_finish did not run; final DEFs unchanged"
ci_946f,946fb3b (clean clone),CI (.ci/run; empty HOME; A0 and B0 side by side; final ECO reruns of A0 and B0 beside it),,,,,,,,"passed in 1233 s"
