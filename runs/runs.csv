run,date,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2 (without macros),note
synth-1,2026-12-21,2823d80 and working tree,synthesis,,,,,,14007,first whole-block synthesis with early core RTL: 95758 cells
place-1,2026-12-21,7a2b705,placement,27.0,0,-20.9,0 (estimate),,15347,ideal clocks; 93953 cells; 61.9% utilization; SLVT 12.3% of cells
cts-1,2026-12-21,9e4afec,clock tree,21.3,0,12.2,,,17673,scan inserted; memory clocks on the register tree; 68% utilization; SLVT 16.9% of cells
route-1,2026-12-21,feec899,detailed route and GDS,23.5,0,3.2,0 (54 gcell edges over the adjusted capacity by one track; none over the full capacity),0,17657,placement parasitics in the flow's report; extracted timing by sign-off not yet run
timing-1,2026-12-21,58785cb,sign-off timing on route-1,32.5 (func SS),0 (func),1.2 (func FF),,,17657,func met at SS TT FF with extracted parasitics; shift misses on rst_n (removal -107.5 ps at SS); 18 ports without a buffer
cts-2,2026-12-21,working tree after d8d2c8c,clock tree (study of hold buffers),26.7,0,8.4,,,17566,hold buffers 11482 to 1210: chains by clock leaf; hold cells in hold repair; memory clocks 25 ps early; SLVT tree
route-2,2026-12-21,working tree after d8d2c8c,detailed route (study of margins),23.5,0,3.2,6092 to 13 gcell edges over the adjusted capacity,8 to 0,17657,macros stacked 2.7 um apart; M6 and M7 keep a tenth; hold left to the extracted wires
route-3,2026-12-21,working tree after e095b44,detailed route and GDS,23.2,0,3.7,11 (32 after the repairs) gcell edges over the adjusted capacity; none over the full capacity,0,17769,port buffers on rst_n scan_clk scan_out; scan_out gated by scan_mode; 1802 hold buffers; 110318 cells
route-4,2026-12-21,a37ac07,detailed route and GDS,10.5,0,3.2,107 (214 after the repairs) gcell edges over the adjusted capacity; none over the full capacity,0,17861,outline 324.00 x 162.00 um at 62.1% for the frozen netlist; 111473 cells; SLVT 18.2%
signoff-1,2026-12-21,371eda6,whole sign-off on route-4,15.8 (func SS),0,2.5 (func FF),,0 (drc on 113 of 561 windows),17540,SIGNOFF FAIL: ir 7.95% VDD and 7.53% VSS against 2.4% at 180.6 mW; two stale pending rows; no record row; s_axis_tvalid without a port buffer
route-5,2026-12-21,working tree after 371eda6,detailed route (grid study),-32.2,-289.2,3.3,779 gcell edges over the adjusted capacity after the repairs,192 (M8 and M9 spacing),17897,M7 on 1.08 um over all 24 memories blocks M6; M8 and M9 straps 0.5 um apart break the wide-metal spacing
route-6,2026-12-21,2c71f54,detailed route and GDS,14.6,0,3.3,398 (504 after the repairs) gcell edges over the adjusted capacity by one track; none over the full capacity,0,17916,28 bumps; M8 and M9 2 um on 6 um; M7 on 1.08 um over the register files; drop 1.9% and 2.0% by the flow's analysis with signoff-1's power
signoff-2,2026-12-21,53eeaaf,whole sign-off on route-6,20.8 (func SS),0,1.6 (func FF),,0 (drc on 113 of 561 windows),17596,SIGNOFF OPEN: only s_axis_tvalid without a port buffer (pending); drop 1.96% VDD and 2.16% VSS at 180.8 mW (estimate); 27 checks passed
route-7,2026-12-21,1cceb6c,detailed route and GDS,19.6,0,3.0,593 gcell edges over the adjusted capacity by one track after the repairs; none over the full capacity,0,17817,a kept buffer behind each of 1048 ports that meet logic; scan_in chains linked behind their buffers
quick-1,2026-12-21,1cceb6c,sign-off slack electrical and clocks on route-7,29.3 (func SS),0,1.7 (func FF),,,,slack 42 of 42 and clocks 10 of 10 passed; port registers within 10.6 ps; electrical failed only on the stale pending row for port buffers
power-1,2026-12-21,fc2db6c,sign-off power and ir on route-7,,,,,,,heaviest-draw workload over the steady stream (4224 to 8476 ns): 196.2 mW; drop 1.98% VDD and 2.21% VSS (estimate)
signoff-3,2026-12-21,504d65d,whole sign-off on route-7 with --record,29.3 (func SS),0,1.7 (func FF),,0 (drc on 113 of 561 windows),17496,SIGNOFF PASS: 28 passed; drop 1.98% VDD and 2.21% VSS at 196.2 mW over the steady stream (estimate); port registers within 10.6 ps
drc-1,2026-12-21,504d65d,sign-off drc with seeds 2 and 3 on route-7,,,,,0 (113 windows each; about 250 of 561 with signoff-3's draw),,no violation in any draw
ci-1,2026-12-21,504d65d,.ci/run in a fresh clone with an empty HOME,,,,,,,passed in 1224 s while signoff-3 and the drc draws shared the machine; route.def byte-identical to route-7
signoff-4,2026-12-22,62ec6dd,make signoff from a clean checkout (whole sign-off and own checks),29.3 (func SS),0,1.7 (func FF),,0 (drc on 113 of 561 windows),17496,SIGNOFF PASS: 29 passed; every own check passed; 5353 s; figures equal to signoff-3; release bars not applied
signoff-5,2026-12-22,14929be,make signoff from a clean checkout under the release bars (release 1.0),29.3 (func SS),0,1.7 (func FF),,0 (drc on 113 of 561 windows),17496,SIGNOFF PASS under --release: 29 passed; every own check passed; 5733 s; routed DEF byte-identical to signoff-4
ci-2,2026-12-22,14929be,.ci/run in a fresh clone of the release commit with an empty HOME,,,,,,,passed in 1333 s with the machine otherwise idle; route.def byte-identical to signoff-4 and signoff-5
eco-1,2026-12-22,working tree after 5206c41,whole sign-off of release 1.1 (ECO) under --release,28.9 (func SS),0,1.5 (func FF),,0 (drc on 113 of 561 windows),17542,SIGNOFF FAIL only on record (no catalpa-eco row yet): 30 passed; frozen 501 added 0 removed 0 resized 0 moved 1477 rerouted; 9 faults caught; drop 1.98% VDD and 2.21% VSS at 196.5 mW
eco-2,2026-12-22,fa1a3f0 (build of 5206c41),whole sign-off of release 1.1 with --record (without the release bars),,,,,,,SIGNOFF PASS catalpa-eco: 30 passed; record N/A as it wrote the catalpa-eco row of runs/signoff.csv
signoff-6,2026-12-22,4b2f6c2,make signoff of both releases from a clean checkout (sign-off runs side by side),29.3 (func SS; release 1.0),0,1.7 (func FF; release 1.0),,0 (drc on 113 of 561 windows; release 1.0),17496,failed: release 1.0 SIGNOFF PASS under --release and every own check of both releases passed; the release 1.1 run was killed out of memory after its frozen check
signoff-7,2026-12-22,9840512,make signoff of both releases from a clean checkout under the release bars (release 1.1),28.9 (func SS; release 1.1),0,1.5 (func FF; release 1.1),,0 (drc on 113 of 561 windows),17542,SIGNOFF PASS under --release for catalpa (29 passed; figures equal to signoff-5) and catalpa-eco (31 passed); every own check of both passed; 7471 s; frozen 501 added 0 removed 0 resized 0 moved 1477 rerouted; 1.0 route.def MD5 unchanged
ci-3,2026-12-22,a613e9f,.ci/run in a fresh clone with an empty HOME (with the bench route and equivalence of release 1.1),,,,,,,passed in 1239 s with the machine otherwise idle; route.def of 1.0 and of the ECO byte-identical to signoff-7
grade-1,2026-12-23,becfe71,release 1.2 routed and GDS; sign-off slack electrical power ir,18.5 (func SS),0,1.3 (func FF),,0 (router),34448,1.25 GHz grade with 1.0's stage settings at 800 ps: slack 42 of 42 and electrical 13 of 13 passed; 205.4 mW; drop 2.10% VDD and 2.30% VSS (estimate); special wiring equal to 1.0's
grade-fn-3,2026-12-23,working tree after 3e23e8e,bench of the grade with the fault jump_landing planted,,,,,,,bench failed only the run instructions then=immediate: 4 errors all in jump to no-op; every other run passed
grade-2,2026-12-23,4ccb176 (build of becfe71),whole sign-off of release 1.2 with --record (without the release bars),18.5 (func SS),0,1.3 (func FF),,0 (drc on 113 of 561 windows),17801,SIGNOFF PASS catalpa_1250: 30 passed; record N/A as it wrote the 18 figures of the catalpa_1250 row of runs/signoff.csv; 205.4 mW; frozen 0 changes; 14 faults caught
drc-3,2026-12-23,build of becfe71,sign-off drc with seeds 2 to 7 on the grade's routed block,,,,,0 (111 to 113 windows each; about 351 of 561 with the draw of grade-2),,no violation in any draw
ci-4,2026-12-23,4ccb176,.ci/run in a fresh clone with an empty HOME (with the grade's bench route checks equivalence and early check),,,,,,,passed in 2468 s while grade-2 and two DRC draws shared the machine; route.def of 1.0 and 1.1 kept their MD5s; the grade's equal to that of grade-1
signoff-8,2026-12-23,e2392cf,make signoff of the three releases from a clean checkout under the release bars (release 1.2),18.5 (func SS; release 1.2),0,1.3 (func FF; release 1.2),,0 (drc on 113 of 561 windows),17801,SIGNOFF PASS under --release for catalpa (29 passed) and catalpa-eco (31 passed) with their records and catalpa_1250 (31 passed; record 20 of 20; 15 faults caught); every own check of the three passed; 12752 s; both MD5s held
cases-2,2026-12-24,working tree after 697562e,design and bench of the grade with two more runs in its design file (14 in all),,,,,,,design failed: bench/runs: 14 runs (at most 12); so the two new cases play after the overrun and reset cases
cases-4,2026-12-24,working tree after 697562e,design and bench of the grade with the cases late_results and short_resets,,,,,,,bench failed overrun then=late_results (follower word 1 8 for 7 and word 2 11 for 10 from cycle 1902; stopped after 11 errors) and reset then=short_resets (first_hit_latency fired in reset 21); the other ten runs passed
cases-mend-2,2026-12-24,working tree after 697562e with a candidate RTL change in a copy,design and bench of the grade,,,,,,,all twelve runs passed; the RTL change marks results of an ended packet as stale and keeps the latency assertions clear of a unit reset
mend-bench,2026-12-24,working tree after 697562e with grade/rtl.patch,design and bench of the grade with the mended RTL and the earlier cases,,,,,,,all twelve runs passed (21 s)
mend-layout,2026-12-24,549507d,release 1.2.1 routed and GDS (make RELEASE=1.2 gds from an empty build folder),41.8 (flow's own report; route),0,3.8 (flow's own report),,0 (router),34648,95188 synthesized cells; 22474 scan flops; tree of 12 levels; release 1.0 rebuilt first with MD5 93a62ac2 after the Makefile's SDC fix (e18249c4 before it)
mend-quick,2026-12-24,549507d,sign-off slack and electrical on the mended grade,45.2 (func SS),0,0.44 (func FF),,,,slack 42 of 42 and electrical 13 of 13 passed; worst setup execute_control to scoreboard busy in core 2; worst hold a scan path from core 1 into core 3's lookup queue; special wiring 218932 shapes equal; equivalence passed
mend-fn,2026-12-24,549507d,sign-off lock design bench coverage faults of the mended grade,,,,,,,all passed; 17 of 17 faults caught (stale_result_holds_pair and stale_kept among them)
ci-5,2026-12-24,6af2363,.ci/run in a fresh clone with an empty HOME (release 1.0's checks and the grade's; no ECO steps),,,,,,,passed in 2991 s while grade-3 shared the machine; route.def of 1.0 93a62ac2 and of release 1.2.1 aaa99a98 equal to the working build
grade-3,2026-12-24,6af2363 (build of 549507d),whole sign-off of release 1.2.1 with --record (without the release bars),45.2 (func SS),0,0.44 (func FF),,0 (drc on 113 of 561 windows),18001,SIGNOFF PASS catalpa_1250: 30 passed; record N/A as it wrote the 18 figures of the catalpa_1250 row; 205.4 mW; drop 2.06% VDD 2.27% VSS; frozen 0 changes; 17 faults caught; 5830 s
signoff-9,2026-12-24,80f2558,make signoff of release 1.2.1 from a clean checkout under the release bars,45.2 (func SS),0,0.44 (func FF),,0 (drc on 113 of 561 windows),18001,SIGNOFF PASS under --release for catalpa_1250 (31 passed; record 20 of 20; 17 faults caught); every own check passed; 5583 s; 1.0 route.def MD5 93a62ac2 held; 1.2.1 route.def aaa99a98
drc-4,2026-12-24,build of 549507d,sign-off drc with seeds 2 to 5 on the routed block of release 1.2.1,,,,,0 (113 windows each),,no violation in any draw
