run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
00-trial-synthesis,tile,synth,,,,,,32038,,"NUM_CLASSES 6 (33767 at 8; 34975 at 10); yosys and ABC, no flow"
00-trial-synthesis,top,synth,,,,,,24208,,tiles as black boxes
01-tile-pdn,tile,floorplan,,,,,,,,M4 straps cut the rails off the M5 via stacks (PDN-0179); M4 kept to the ring
02-tile-gate,tile,place,,,,,,,,gate after global placement found 7326 open supply pins; moved after detailed placement
03-tile-place-repair,tile,place,-77.3,-4414,,,,39390,5486,no setup repair at placement
03-tile-place-repair,tile,place,-0.2,-0.3,,,,36989,5344,setup repair after repair_design; newer RTL
04-tile-outline,tile,place,3.4,0.0,,,,35491,5108,core 64.80 x 131.49 um at 60%; NUM_CLASSES 6
05-tile-route,tile,cts,-11.8,,-7.8,,,,5414,hold left on port registers with SI tied to D
05-tile-route,tile,final,-0.3,-0.3,-10.4,0,0,38474,5460,161 hold misses; 11% worst drop at vectorless power with 10.8 um straps
06-tile-budgets,tile,place,-3.3,-4.6,,,,35550,5114,budgets 85% in and 75% out; SI tied to scan_en
01-top-first-place,top,place,-131.3,-17571,,,,,,stub tile 54 x 105 um; scan_mode held when read; bs_route split across the spine
01-top-first-place,top,place,-8.9,-264,1.9,,,,,placement regions and setup repair; same stub tile; newer RTL
02-top-regions,top,place,,,,,,,,two-box regions put cells over a tile (DPL-0017); kept regions left 187 buffers unplaced (DPL-0034)
03-top-tile-views,top,place,-481.6,-632906,,,,,,tile views from its clock tree database; scan_en timed at 1.111 ns
03-top-tile-views,top,place,-4.4,-6.0,0.7,,,36180,5815,scan_en over nine cycles in the flow; registers next to the deal; crossings bounded by clock at two periods
03-top-tile-views,top,place,-32.1,-876,0.8,,,36075,5801,routed tile's abstract; no repair after legalization
03-top-tile-views,top,place,-5.1,-7.8,0.8,,,36075,5801,setup repair after legalization
07-tile-route-2,tile,final,-0.23,-0.41,,0,0,,,2.7 um straps; 210 hold misses in the flow's report; route 2775 s on 8 threads
08-tile-signoff-1,tile,signoff,6.1,0.0,-50.4,0,0,,5358,24 checks passed; hold at 210 port registers; scan ports unstitched; drop 0.17%; 5.76 mW
09-tile-signoff-2,tile,signoff,5.8,0.0,-8.9,0,0,,5646,chains stitched; budgets 80%; 104 input port registers short of hold at FF; scan_out without port buffer
10-top-clock,top,cts,-123.9,,9.2,,,,,own trunk and balance; skew 36 ps at SS; lat_ready to par_in idle -116 ps
11-top-route,top,grt,,,,87351,,,,GRT-0228 at the spine (CUGR overflow 87351); 1797 nets cross x = 170 um; spine 30 um
12-tile-signoff-3,tile,signoff,-22.1,-87.8,-16.3,0,0,40319,5639,port buffers on scan_out; input hold margin 20 ps in the flow; slew 22 pins over; drop 0.16%
13-tile-eco,tile,eco,-33.7,-1297,-16.6,0,0,,,144 hand hold buffers; slew passed; setup lost on beat_data inputs; 8 patches missing from GDS (LVS)
14-top-spine,top,cts,2.3,0.0,7.4,,,,,spine 45 um; bus regions at 35%; GRT stopped after 64 overflow iterations
13-tile-eco,tile,eco,-42.9,-207.6,-14.7,0,0,,,"second ECO: 13 hand hold buffers; LVS clean; slew 38 pins over at FF; checks slack, electrical and LVS only"
15-tile-budget,tile,signoff,3.8,0.0,5.2,0,0,40385,5644,minimum input delay 30 ps; slew margin 10%; ECO setup margin 12 ps; SIGNOFF PASS; utilization 66.7%
16-top-route,top,drt,,,,,246,,,"CUGR global route with the clock rules taken off; 246 violations after 17 detailed rounds (3 h at 7 threads); stopped by the session's end, no database"
17-top-signoff,top,signoff,-1826.7,-808600,-47.3,,45,47462,7253,"first full sign-off of the top: FAIL in routing, drc, lvs, slack, clocks and electrical, all at the register region's hot spot or on nets that no repair after routing buffered; 23 checks passed"
17-top-signoff,tile,signoff,3.8,0.0,5.2,0,0,40385,5644,"tile rebuilt from a clean build folder; SIGNOFF PASS, record check equal to run 15"
17-top-clock-buffers,top,drt,,,,,25,,,experiment from run 17's placement: tree buffers BUFx8 and BUFx4 in place of BUFx24; 25 router violations after ten rounds against 380; not finished or signed off
18-top-eco,top,grt,-1638.9,-594560,-136.3,58950,,,,"report hook on the flow's global route step with CUGR, from run 18's tree database: the spine's detours already show before detailed routing"
18-top-eco,top,eco-repair,-962.8,-88000,8.0,,,,,"ECO stage's own estimate after repair_design and setup and hold repair on the routed top (from -2055.0 ps and -110.7 ps); 2115 hold buffers; detailed routing of the changed nets stopped at 74025 violations after three rounds, not converging"
18-top-fastroute,top,grt,,,,165,,,,"FastRoute in place of CUGR on run 18's tree database: 165 gcell edges over capacity, 1229398 um, 16.8% of the layers' tracks used; 3 h 23 min, then GRT-0116 in the flow's incremental route after power recovery, so no timing report"
19-closure,tile,cts,-16.75,,0.65,,,,,chains ordered by clock leaf after the tree: 349 hold endpoints and 788 hold buffers (3564 with the chains by place on the first outline); placement estimate
19-closure,tile,signoff,8.05,0.0,9.16,0,0,37357,5458,outline 68.58 x 136.62 um; utilization 60.6%; SIGNOFF PASS with 28 checks after the record of the new outline's figures
19-trial-cugr,top,grt,-1417.6,-589453,-312.7,55633,,,,trial tree of run 19 on the first tile outline; CUGR; overflow is CUGR's wire overflow; before repair
19-trial-fastroute,top,grt,-551.6,-87921,-29.3,1035,,,,same trial tree; FastRoute with 15 rounds; overflow in gcell edges; 1160020 um against 1313225; before repair
19-closure,top,grt,-322.7,-126006,-40.1,1117,,,,FastRoute with 15 rounds on run 19's tree (chains by leaf and direct register gates); 4374 slew and 183 capacitance misses; detailed routing started without repair
19-closure,top,drt,,,,,816,44482,6905,"detailed routing from FastRoute's guides, ten rounds: 68504 to 1382, 816 at the end; scan_out[32] to [34] broken by the chain order (structure and scan shift fail)"
19-closure,top,signoff,-361.7,-150200,-34.5,,,44482,6905,SIGNOFF FAIL (15 passed) without drc and mutants; TT setup -61.5 ps; 777 router violations; 69 shorts; clock-pin slew 327.1 ps; chain ends 32 to 34 driven twice (structure; equiv; rtl; gatesim; power and ir fail)
19-grt-repair,top,grt-repair,-324.4,-94934,-26.3,,,,,"side run: one repair round at global routing; after repair_timing -158.0 ps and +10.0 ps, then legalization and the incremental route took it back; 295 slew misses; repair_timing 3743 s"
20-tile-cts-check,tile,cts,,,,,,,,side run of the tile's tree step with the chain-end fix: database byte-equal to run 19's (SHA-1 ce456ee6); stamps brought up without routing again
20-closure-a,top,grt,-576.3,-255706,-68.1,1866,,,,gain array next to the deal (fill 0.35); 657 slew misses; after the tree -38.75 ps and 3285 hold buffers; detailed routing not started
20-closure-b,top,grt,-1117.9,-195174,-85.0,2856,,,,gain array east of the crossbar (fill 0.35); 1007 slew misses; after the tree -2.04 ps and 3135 hold buffers; overflow moved with the region
20-closure-c,top,grt,-832.4,-269954,-82.4,1120,,,,array in every other gap east of the crossbar (fill 0.15); 777 slew misses; worst path the gain lookup (select net 89.9 fF)
20-closure-d,top,grt,-525.4,-222015,-54.1,2054,,,,array next to the deal with the region to the release (fill 0.15; placer packs it anyway); 606 slew misses; after the tree -36.02 ps and 3136 hold buffers; the flow's state
21-x1,top,grt,-181.9,-83772,-25.1,620,,,,spine 56.5 um (die 664.20 x 332.10 um; end strips 16.5 um fail the outline check); array 3 columns every 3rd row; 252 slew misses; after the tree -84.37 ps and 2789 hold buffers; 7 threads
21-x2,top,grt,-242.2,-79081,-10.8,597,,,,spine 56.5 um; array 4 columns every 4th row; 276 slew misses; after the tree -35.05 ps and 2758 hold buffers; 7 threads
21-x3,top,grt,-224.3,-42351,6.9,620,,,,x1's tree with one repair round at global routing (-150.74 ps after repair_timing; the incremental route took it back); 29 slew misses; 3019 s at 5 threads
21-spine,top,grt,-215.6,-74382,-8.9,1604,,,,spine 53.46 um and channels 11.92 um (die 657.72 x 328.86 um; end strips 11.74 and 11.77 um); 395 slew misses; after the tree -42.63 ps and 2950 hold buffers; the flow's state; detailed routing not started
21-x4,top,grt,-215.6,-74382,-8.9,1604,,,,run 21's tree routed again with -critical_nets_percentage 10: figures equal to run 21's; 4 threads
21-x5,top,grt,-251.9,-143094,-34.0,795,,,,spine 53.46 um with the array in every 4th row (4 columns); worst paths the tiles' lanes into the latent FIFO; 293 slew misses; after the tree -43.75 ps and 3018 hold buffers; 4 threads
22-cross-die,top,grt,-219.5,-46025,-37.2,1368,,,,RTL: gain lookup registered in regs; CDF answer registered; lat_out write from return_valid; after the tree -0.24 ps and 3287 hold buffers; 589 slew misses; worst tiles to tiles through the crossbar
23-cross-die,top,grt,-299.8,-58791,-7.3,1583,,,,RTL: lat_out reset from an east-end register; release table enables from a VSN one-hot; after the tree +0.97 ps and 2957 hold buffers; 531 slew misses; worst the gain lookup inside the overflowing strip
23-x7,top,grt,-299.8,-58791,-7.3,1583,,,,run 23's tree with clock nets on M4 to M7 (set_routing_layers -clock): figures equal to run 23's; 4 threads
23-x8,top,grt,-172.5,-2594,-13.7,3206,,,,run 23's netlist with signal wires estimated at twice the platform's resistance; after the tree -206.19 ps on that estimate and 2753 hold buffers; 62 slew misses; 76 setup endpoints; 6 threads
24-cross-die,top,grt,-170.2,-6766,5.1,1058,,,,RTL: lat_out's pop without the reset; after the tree +1.06 ps and 646 hold buffers; 336 slew misses; 198 setup endpoints; worst the release loop from tiles[1] to tiles[15]
24-x9,top,grt,-233.7,-30102,-12.3,1408,,,,run 24's netlist at a placement density of 0.40 (FIFO region filled to 0.4); after the tree +0.25 ps and 720 hold buffers; 78 slew misses; 5 threads
25-cross-die,top,grt,-115.3,-16949,-11.3,3166,,,,run 24's netlist with signal wires estimated at twice the platform's resistance; after the tree -207.39 ps on that estimate and 2852 hold buffers; 60 slew misses; 381 setup endpoints; the flow's state; detailed routing not started
25-x10,top,grt,-99.0,-13695,-2.4,3158,,,,run 25's tree routed with -resistance_aware: the return crossbar class met; worst the beat broadcast; 58 slew misses; 5 threads
25-x11,top,grt,-57.7,-8481,-5.4,2878,,,,run 25's synthesis; array every 4th row; -resistance_aware; twice the platform's resistance; 2982 hold buffers at the tree; 72 slew misses; 842 of the edges at the channel mouth north of the array; 5 threads
25-x12,top,grt,-167.2,-10519,-9.0,858,,,,as 25-x11 at the platform's resistance; after the tree +0.56 ps and 1256 hold buffers; 323 slew misses; 5 threads
25-x13,top,grt,-21.6,-34,-2.5,906,,,,25-x12's tree with one repair round on the global routes (after repair_timing +0.01 ps; the incremental route gave back 21.58 ps); 59 slew misses; 5 threads
25-x14,top,grt,-275.0,-9100,-3.5,2902,,,,25-x11's tree with one repair round (after repair_timing -6.30 ps); a write-enable repeater legalized off its Steiner point left a stage of 83.2 fF and 372.1 ps; 15 slew misses; 5 threads
25-x15,top,grt,-115.2,-275,9.1,335,,,,array every 5th row; platform's resistance; -resistance_aware; hold repair off the lat_ready trunk; one repair round (before it -111.83 ps and 353 edges); 51 slew misses; 5 threads
25-x16,top,grt,-578.5,-59078,-66.9,1710,,,,25-x15's tree with a region adjustment of 0.15 on M4 and M6 over the array: FastRoute cuts capacity there; stopped; 4 threads
25-x17,top,grt,-302.4,-17461,-35.7,735,,,,array every 6th row (6 columns); stopped after the first route; 4 threads
26-layers,top,grt,-22.0,-134,10.0,339,,,,flow at d85884c; two repair rounds on the global routes (first route -111.83 ps and 353 edges); 4 slew misses; worst the release loop from a tile's flag_head; shift setup +4393.94 ps and hold +10.01 ps; 3305 hold buffers at the tree
26-x18,top,grt,,,,,,,,run 26's tree with 50 rounds of rip-up instead of 15: stopped after 29 rounds in 50 minutes (rounds slowed from one to three minutes); no report; 5 threads
26-layers,top,signoff,-77.9,-4771,-17.0,339,0,46310,216297.8,"routed in 7 rounds to 0 router violations; signoff run without drc and mutants: SIGNOFF FAIL, 13 passed (grid and levels failed; slack, clocks, electrical, ir, record open); TT +95.3 ps, FF +157.3 ps; hold -15.4 ps at FF; 101.07 mW; drc column: router violations"
27-c1,top,cts,7.3,,9.9,,,,,"tree step alone on run 26's placement with leaf_moves.tcl and the first chain_ends.tcl (first and last free flop in chain order): 2 leaves moved; 3314 hold buffers; estimate read 783 ps of slew at scan_out[32]; 4 threads"
27-c2,top,cts,7.3,,9.9,,,,,"as 27-c1 with the end flops nearest the chain's ports (the flow at 49dfa35): chain 32 from registers/cfg_valid[1] to bitstream/beat_valid[6], chain 33 from releaser/release_gain[8] to [10]; 164 s; 4 threads"
27-ends,top,grt,-26.8,-42,10.1,,,,,"flow at 49dfa35 from run 26's placement; two repair rounds (first route -129.23 ps, 351 edges, 300 slew misses); 2 slew misses; worst the return crossbar into tiles[0] (236.1 ps slew at the tile pin); shift setup +4395.02 ps, hold +2.30 ps"
27-ends,top,drt,,,,,0,,,"39802, 11439, 9468, 536, 27, 5, 4, 4, 0 violations in rounds 0 to 8; 4061 s with fill at 10 threads"
27-ends,top,signoff,-107.1,-4388,-5.2,,,,216297.8,"run 27 before the ECO: partial signoff run (stopped at 501 s) and --only clocks,routing: clocks PASS (clock-pin slew 46.2 ps TT, port skew 47.4 ps SS), routing and LVS pass; slew scan_out[32] 531.6 ps and one more pin; grid fails on the chain-end buffers; DRC and mutants not run"
26-e1,top,eco,15.2,,8.0,,,,,"ECO side run on run 26's top, changed nets only: stopped twice on DRT-1231 (skid_data[110] SE, then fifo_entries[3].stored[3] SE at 70% of round 0); 4 threads"
26-e2,top,eco,15.0,,8.0,,,,,"as 26-e1 with 88 ps setup uncertainty at the tiles' clock pins and neighbours' nets cleared: stopped on the same FIFO flop; second attempt began from 28611 violations; stopped; 4 threads"
27-eco1,top,signoff,15.1,,-1.8,,,46438,,"first ECO (4078 s): 45 new nets without guides left unrouted; partial signoff: LVS and parasitics fail on them, grid and IR pass (0.67% VDD), setup met with those nets unannotated"
27-eco2,top,signoff,-281.5,-5367,-2.2,,,46438,,"second ECO, incremental router ahead of repair, every signal net routed again (0 violations, 5103 s): partial signoff: setup -281.5 ps on the return crossbar, 63 slew pins (crossbar/_5548_/B2 739.6 ps); the stage's own report read +15.4 ps; left out of make signoff"
28-c1,top,cts,,,,,,,,"tree step alone on run 27's placement (4 threads, 199 s) with post_cts.tcl of 51d82fc: the three chain-end buffers have VDD and VSS connected and stay kept from repair"
28-c2,top,cts,,,,,,,,"tree step alone with port_repeaters.tcl (0af7332): one BUFx4 on the port nets of chains 32 (346 um) and 34 (246 um); placement estimate of the slew at scan_out[32] 1233.1 to 385.2 ps at SS (routed in run 27 without repeaters: 531.6 ps)"
28-v1,tile,views,,,,,,,,"tile timing views as tables over the input transition (0dca3dd); on run 27's routed top, worst paths into a tile: scalar view -75.7 to -46.8 ps, tables -100.4 to -82.7 ps, flat timing -103.5 to -96.8 ps (func SS); gap to flat at most 15.1 ps against 28 to 52 ps"
28-e1,top,eco,,,,,16111,,,"ECO on run 27's top, changed nets only (816 plus 1559 neighbours): DRT-1231 at latents/fifo_entries[3].stored[3] SE as in 26-e2; the router's second start from the partial wires stopped at 16111 violations after 20 rounds (6455 s); not converging"
28-e2,top,eco,,,,,59,,,"as 28-e1 with pin_access ahead of the incremental route: no DRT-1231; router violations 41910, 11300, 9310, 635, 80 after rounds 1 to 5; stopped by the kernel for memory in round 6 (59 at 40%), 7332 s, beside the release sign-off; not judged"
28-release,tile,signoff,8.05,0.0,9.16,0,0,37357,5457.9,"release 1.0, make signoff from a clean checkout of 4f79efc: SIGNOFF PASS, 28 checks; every figure as run 19"
28-release,top,grt,-26.8,-41.6,10.07,351,,,,"release 1.0: gate after two repair rounds equal to run 27 to the digit; first route 351 edges over capacity, -129.23 ps"
28-release,top,drt,,,,,0,,,"release 1.0: 39802 11439 9468 536 27 5 4 4 0 violations by round, as run 27; 4088 s"
28-release,top,signoff,-107.1,-4388,-5.2,,0,46329,7243.3,"release 1.0: SIGNOFF FAIL, 25 passed; grid and ir fail only on stale pending rows (0.67% drop); open: slack, electrical (scan_out[32] 531.6 ps, wire3955/A 326.5 ps), record; DRC clean on 436 windows (2506 s); 101.07 mW; TT +101.1 ps, FF +161.6 ps"
29-e1,top,eco,-36.4,-184,-1.7,,0,,,"ECO of 9b13875 on release 1.0's top, changed nets and 1559 neighbours routed again, pin_access ahead, 5 threads: 41910 11300 9310 635 80 28 10 10 0 violations (6754 s); sign-off without DRC read -36.4 ps at SS (14 endpoints), the stage's own figure, against -107.1 before; hold -1.7 ps at FF; 13 slew pins (scan_out[32], 12 behind clone23858)"
29-s1,tile,check,,,,,,,,"scan-shift-test of 880ca71 on release 1.0's tile: 4 passed, 1 failed; the tie case (SI of the middle flop of chain 0 tied low) refused as it must be; the cut case fails as in release 1.0 (listed miss)"
29-f1,top,flat,-107.1,-12581.4,,,,,,"flat_timing.tcl of 880ca71 on release 1.0, func at SS: tile class 0 failing (worst +11.1 ps), across 284; the one 'inside a tile' miss of release 1.0 (-24.4 ps) runs out of tiles[0] through the return crossbar and back"
29,tile,signoff,8.05,0.0,9.16,0,0,37357,5457.9,"staged build of ae76c64, tile layout unchanged since run 19, views written again as tables (about 130 s): SIGNOFF PASS, 28 checks"
29,top,grt,-11.4,,10.05,626,,,,"tile views as tables, scan_out repeaters: first route 626 edges over capacity, -186.23 ps, 454 slew; after two repair rounds -11.41 ps (2 endpoints), 0 slew (run 28: -26.82)"
29,top,drt,,,,,0,,,"40216 13139 10329 714 94 24 14 14 0 violations by round; 3578 s"
29,top,final,-73.1,-3671,-3.75,,0,46546,7357.8,"sign-off before the ECO without DRC and RTL checks: beat_data[38] into tiles[14]; 216 endpoints; 1 slew pin (wire13247/A 338.7 ps); scan_out[32] within its limit"
29,top,eco,-92.2,-1660,9.4,,0,47506,7443.4,"ECO of ae76c64, 10 threads, 4400 s (a first start was killed for memory): 960 cells added, 146 resized, 2113 changed nets and 4759 neighbours; 42785 12972 10057 937 244 95 67 29 27 25 14 14 0 violations"
29,top,signoff,-92.2,-1660,5.9,,0,47506,7443.4,"SIGNOFF FAIL, 27 passed; open: slack (beat_data[108] behind the ECO's wire25285, 64 endpoints), electrical (tiles[8] and tiles[9] beat_data[108] at 291.4 and 285.3 ps against 250); record failed only on its stale row (--record run); DRC clean on 436 windows (2656 s); hold met everywhere; 101.08 mW"
29,top,flat,-105.2,-1984.6,8.4,,,645218,,"make flat after the ECO, 1001 s: func SS 74 failing (2 top at -39.0, 72 across); hold met in both modes at SS and FF; shift met"
30,top,eco,-38.5,-119,13.6,,0,47547,7505.3,"ECO of 2529945 in two rounds from run 29's finished top, placement estimate as the resizer's source, 10 threads, 8517 s: round 1 859 cells added, 117 resized, -62.6 ps after routing (43098 ... 0 in 12 router rounds); round 2 142 added, 38 resized, +13.7 ps after repair, -38.5 ps after routing (45607 ... 0 in 14)"
30,top,signoff,-38.5,-119,8.7,,0,47547,7505.3,"SIGNOFF FAIL, 27 passed; open: slack (beat_data[64] into tiles[14], 7 endpoints); electrical failed only on its stale row (met: no slew or capacitance miss); DRC clean (3127 s); hold met everywhere; 101.10 mW; --record"
30,top,flat,-51.9,-227.0,9.2,,,645259,,"make flat after the two ECO rounds, 1058 s: func SS 11 failing, all across the tile boundary; top +17.3, inside a tile +12.8; hold met in both modes at SS and FF; shift met"
30-e1,top,eco,-10.4,-20,7.2,,,,,"third ECO round on run 30's top with the estimate's signal wire capacitance scaled by the routed-to-estimated ratio (1.1654 over 11248 nets), 10 threads, 5390 s: 72 cells added, 34 resized; repair +15.3 ps, routed -26.4 ps with the tiles' uncertainty (run 30's round 2 without the scale: +13.7 and -54.5); sign-off without DRC: setup -10.4 ps at SS (2 endpoints, beat_data[27] and [42] into tiles[14]), hold met (+7.2 ps at FF), no slew miss"
30-e2,top,eco,4.8,0,7.9,,,,,"fourth ECO round, on 30-e1, same scale (1.1652 over 11268 nets), 5591 s: 50 cells added, 24 resized; its repair made the worst endpoint worse (-26.4 to -37.3 ps with the tiles' uncertainty); routed +4.8 ps; sign-off without DRC: every timing item met (setup +4.8 ps at SS, hold +7.9 ps at FF), no slew miss; slack and electrical failed only on the scratch clone's stale pending rows"
31,tile,synth,,,,,,37473,5004.4,"three beat places a substream (10419fc), from an empty build folder; 150 s"
31,tile,grt,-9.7,,,,,,5802,"outline 70.74 x 140.94 um; placement 5397 um2 (56%), tree 5748 um2 (59%), global route 60%"
31,tile,drt,,,,,0,,,"12230 1869 1453 53 3 3 1 1 0 violations by round; 3660 s"
31,tile,eco,14.4,,7.4,,0,,,"-2.9 ps before; 24 cells resized (6 up, 18 Vt), 67 nets routed again; 2186 s"
31,tile,signoff,0.1,0.0,7.2,,0,38755,5757.0,"SIGNOFF OPEN, 26 passed; open: goals (die area 9970.1 against 9750); worst setup the input beat_data[98]; utilization 60.0%; bench 967.4, 1000, 15; mutants 93.3% and 95% in control; --record (a first run failed gatesim on the bridge's unarmed assertion)"
31,top,grt,-28.85,-332.5,10.05,843,,,,"outline 675.00 x 337.50 um from the run 31 tile; first route -202.5 ps, 262 slew, 843 edges over capacity; after two repair rounds 25 endpoints, all tile to tile (return crossbar); 3691 s on a shared machine"
31,top,drt,,,,,2,,,"41600 14167 11578 1264 318 136 90 37 26 23 2 violations by round, stopped after ten rounds as set; 5887 s on a shared machine"
31,tile,signoff,0.1,0.0,7.2,,0,38755,5757.0,"third run on the same layout with the testbench of dd9660b: SIGNOFF OPEN, 26 passed; open: goals (die area); mutants 30 of 30 and 20 of 20 (96.7% by the design's own bench alone); bench 967.4, 1000, 15; --record"
31,top,eco-1,-52.8,-1588,5.9,,2,,,"first ECO round at 12 threads, 19:09 to 21:30: routed top before it -135.3 ps with the tiles' 49 ps uncertainty (-119.3 without), after repair -141.3 ps on the scaled estimate (ratio 1.1793 over 12242 nets); 1436 cells added, 232 resized, 3212 nets and 6655 neighbours routed again, 45147 ... 2 violations in 20 router rounds; routed -68.4 ps with the tiles' uncertainty, -52.8 ps without; hold +5.9 ps"
31,top,eco-2,-88.6,-1186,6.8,,0,,,"second ECO round, 21:30 to 23:47, on the first round's routed database: repair -68.4 to -137.0 ps on the scaled estimate (ratio 1.1752 over 12557 nets), failing endpoints 350 to 61; 371 cells added, 165 changed in footprint, 1032 nets and 2562 neighbours routed again, 48372 ... 0 violations in 19 router rounds; routed -104.6 ps with the tiles' uncertainty, -88.6 ps without (return_residual[6] into tiles[14]); hold +6.8 ps; 3 slew pins 0.5 to 1.0 ps over 320 ps; make top-eco 16443 s"
31,top,signoff,-88.6,-1186,-7.2,,0,48908,7692.9,"SIGNOFF FAIL, 24 passed; failed: slack (setup at SS, the return crossbar, 53 endpoints; bs_ready -13.3 ps at SS; hold -7.2 ps at FF on 191 input paths), electrical (3 pins up to 1.0 ps over at FF), clocks (port skew 68.6 ps at SS); open: goals (die area), levels; DRC clean on 463 windows (3948 s); IR 0.65%; 97.41 mW; --record"
31,top,flat,-85.0,-1187.4,-7.1,,,668988,,"make flat after the two ECO rounds: func SS 51 failing (44 across the tile boundary, 7 in the top at up to -27.2 ps, none inside a tile); hold -7.1 ps at FF in both modes at 4 endpoints across the boundary; shift setup met"
32,top,eco-skew,-3.4,-4,7.1,,0,,,"skew round of 132fd80 on run 31's routed top (eco_2), one pass: measured one corner a session (1006 leaf branches, 16 tiles); plan -5.2 ps with 18 skew buffers, 287 hold buffers at 279 inputs, 1 driver to SL; 597 nets and 723 neighbours routed again, 49135 15243 12453 1981 846 319 218 171 133 70 29 19 19 0 violations (1 h 49 min, 12 threads); routed -21.2 ps at SS, then 50 cells to SL: -3.4 ps at 2 endpoints; hold +7.1 ps in the stage's two corners"
32,top,eco-trim,3.3,0,7.1,,0,,,"trim of cf72c2d: 2 skew buffers L to R (+3.3 ps at SS), 3 clock buffers of early port registers L to R (port skew at SS 67.5 to 53.9 ps in the stage's session); no wire changed; 308 s with the finishing report"
32,tile,signoff,0.1,0.0,7.2,,0,38755,5757.0,"run 31's tile under the die-area goal of 9970.1 um2 now locked: SIGNOFF PASS, 27 passed"
32,top,signoff,3.3,0.0,3.9,,0,49213,7721.7,"SIGNOFF PASS, 29 passed (06:45 to 08:00, -j 9); port skew 53.9 ps at SS; DRC clean on 463 of 2312 windows (4420 s); IR 0.65%; 97.62 mW; mutants 96.7% and 100%"
32,top,flat,0.8,0.0,-2.0,,,669293,,"make flat on run 32's sign-off netlists and parasitics: func SS met (+0.8 inside a tile, +5.9 across, +23.0 top); hold -2.0 ps at FF in both modes at 1 endpoint across (releaser/release_gain[7] into tiles[6]); shift met"
33-v1,top,signoff,8.2,0.0,1.1,,,49213,,"--only slack,clocks on run 32's routed top with tile views carrying the derates: both pass; hold +1.1 ps at FF at release_gain[7] into tiles[6]"
33-v2,top,signoff,7.6,0.0,-2.8,,,49213,,"--only slack,clocks,electrical on run 32's routed top with the mended tile views (derates and clock transition): hold -2.8 ps at FF at 1 endpoint (release_gain[7] into tiles[6], flat -2.0); clocks and electrical pass"
33-e1,top,eco,7.6,0.0,-2.8,,,,,"first report of an ECO repair round on run 32's top: parasitics, SDC, parasitics and the SDC's hold uncertainty at the tiles' pins equal sign-off; with the SDC first: setup -23.5 ps, hold -46.5 ps"
34,tile,eco,-0.52,,7.06,,0,,,"make signoff of 88b63df from a clean clone, in progress: tile stages equal run 31's; ECO stage (margin 25 ps, sizing and pin swaps, 182 nets rerouted) routed -0.52 ps at SS at loop.s3_difference[127]; at 236f11a (margin 12) -4.86 ps, at 1acae09 stopped on RSZ-0074"
