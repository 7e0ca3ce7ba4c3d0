run,commit,stage reached,mode,WNS ps,TNS ns,hold ps,overflow,DRC count,cell area um2,utilization pct,cells synthesized,cells placed,note
1,before 613953a,placed,full,not timed,not timed,,n/a,n/a,8831,58.0,60330,64332,clock gates held open by case analysis left the core untimed; placement repaired against false paths and discarded
2,613953a,placed,full,-187.4,-283.6,-8.0,n/a,n/a,8781,57.8,59340,63200,plan outline 223.6 x 140.4 um
2,613953a,placed,reduced,-1.2,-0.0,-8.0,n/a,n/a,8781,57.8,59340,63200,
3,613953a and the run-2 outline,placed,full,-82.8,-83.9,-10.9,n/a,n/a,8741,51.7,58950,63128,outline 236.7 x 148.0 um from run 2; trial tree 486 ps insertion and 108 ps skew
3,613953a and the run-2 outline,placed,reduced,0.0,0.0,-10.9,n/a,n/a,8741,51.7,58950,63128,trial tree 484 ps insertion and 108 ps skew
4,b80ffa6 and uncommitted fence,placed,full,-20.9,-2.6,-10.8,n/a,n/a,8696,51.6,60691,62350,switch and muxes fenced at their pins; trial tree 445 ps insertion and 73 ps skew
4,b80ffa6 and uncommitted fence,placed,reduced,0.0,0.0,-10.8,n/a,n/a,8696,51.6,60691,62350,trial tree 447 ps insertion and 73 ps skew
5,2c88839 flow on RTL f3856b7 + feb4106,placed,full,-3.8,-0.004,-12.6,n/a,n/a,8844,52.0,60027,63804,one failing endpoint; trial tree 466 ps insertion and 88 ps skew
5,2c88839 flow on RTL f3856b7 + feb4106,placed,reduced,0.0,0.0,-12.6,n/a,n/a,8844,52.0,60027,63804,trial tree 466 ps insertion and 88 ps skew
6,drafts of the back end on run 5's placement,global route (detailed route stopped),full,-155.1,-61.2,-61.9,0,23082 after the first iteration,,,60027,63804,depth 24; tree 391 ps insertion and 64 ps skew at placement parasitics; page clock gate enables worst at global route
7,cee7e01 (flow) on RTL a04899b,placed,full,0.0,0.0,-7.2,n/a,n/a,7442,51.1,52060,52760,MERGE_DEPTH 16; outline 231.0 x 142.3 um
7,cee7e01 (flow) on RTL a04899b,placed,reduced,0.0,0.0,-7.2,n/a,n/a,7442,51.1,52060,52760,
7,cee7e01,clock tree,full,0.0,0.0,5.9,n/a,n/a,,,,,ck_core 391 ps insertion and 82 ps skew (placement parasitics); variants with larger clusters and BUFx24 398 and 78; with a root driver at the switch 402 and 112
7,cee7e01,clock tree,shift,-863.8,-3.7,10.0,n/a,n/a,,,,,"reset-to-output paths in test mode; bounded in shift.sdc at c1b43bb,  after the run"
7,cee7e01,global route,full,-101.7,-28.5,-96.2,0,n/a,,,,,setup -355.5 before repair; hold repair stopped after 76 buffers
7,3f5b1b9 (route from run 7's global route; four iterations),routed and filled,full,-136.9,,-99.3,0,71 router; 10 DRC markers; 6 LVS shorts,8782,55.2,52060,65964,cells after tree and repair; core tree 519.5 ps insertion and 203.6 ps skew at SS (make check-clock-tree)
7,3f5b1b9,routed and filled,shift,,,-138.6,0,,8782,55.2,,,hold at FF
7r,b030e71 route setting on run 7's tree,global route before repair,full,-56.3,,-11.8,0,n/a,,,,,global route with the resistance cost (10% critical nets); the same tree without it: -587.4 setup and -100.8 hold; core clock arrivals 311 to 391 ps (5th percentile to latest) against 334 to 534
8,6535ce6 on RTL a04899b,clock tree,full,-36.7,-0.085,5.6,n/a,n/a,,,52060,52756,outline 231.0 x 144.5 um; flops at 367 ps on average (placement parasitics); one buffer on the ck_core and ck_eco port nets
8,6535ce6,global route,full,-115.0,-9.35,4.1,0,n/a,,,,,setup -303.2 at 1428 endpoints before repair; 1059 hold buffers
8,6535ce6,detailed route,full,-106.6,-10.05,-17.1,0,0 router violations,,,,,extracted in the flow; 13825 to 0 violations in seven iterations and 60 minutes (peak 28.2 GB at 12 threads)
8,6535ce6,ECO (failed),full,-24.9,,10.0,,,,,,,repair estimate before rerouting: 324 cells resized and 708 hold buffers; the reroute of 2437 nets broke down (2.3 million violations in its first iteration and a connectivity error) and the stage was taken out of the chain at 0726a1f
8r,b030e71 route setting on run 8's tree,global route,full,-25.1,-0.38,10.0,0,n/a,,,,,resistance cost (10% critical nets); setup -26.8 at 201 endpoints before repair
9,b030e71 (flow and synthesis of a578d88),clock tree,full,-26.3,-0.096,4.0,n/a,n/a,,,51825,53109,registers mapped word by word and don't-care values kept in synthesis
9,b030e71,global route,full,-30.2,-0.25,8.0,0,n/a,,,,,resistance cost; setup -64.2 at 544 endpoints before repair; 2026 hold buffers
8,6535ce6 with the fill stage of 0726a1f,routed and filled,full,-106.6,-10.05,-17.1,0,0 router violations; 0 DRC markers; LVS clean,8646,54.0,52060,63960,signoff run: SIGNOFF FAIL with 21 checks passed; core tree 461.3 ps insertion and 129.1 ps skew at SS; port skew 39.4 ps; 62 slew pins at SS
8,6535ce6 with the fill stage of 0726a1f,routed and filled,shift,,,-41.1,0,,8646,54.0,,,hold at FF; removal -9.2 and output hold -4.5 at FF
9,b030e71,detailed route,full,-22.5,-0.40,-1.8,0,0 router violations,,,,,extracted in the flow (hold at the fast corner); 11677 to 0 violations in 54 minutes; core tree 411.9 ps insertion and 98.7 ps skew at SS (284.0 ps at FF) in the own check; not filled or signed off yet
9,b030e71 (filled and signed off from dc2394e),routed and filled,full,-22.5,-0.40,-1.8,0,0 router violations; DRC and LVS clean,8542,53.7,51825,63023,signoff run: SIGNOFF FAIL with 21 checks passed; crossings failed on a stale name (fixed in e10ecea); 31 slew pins at SS (worst 364.3 ps); clock-path slew 75.0 ps at TT; core tree 411.9 ps and 98.7 ps at SS
9,b030e71 (filled and signed off from dc2394e),routed and filled,shift,,,-42.3,0,,8542,53.7,,,hold at FF on the core to ck_hif capture paths (78 endpoints); every ck_tst flop within 98.7 ps at SS
9e,ce9fdc6 (ECO round on run 9's routed database),ECO round rerouted,full,-7.1,-0.010,6.9,0,0 router violations,,,,,by hand from a scratch folder; 9 slew buffers and 331 hold buffers and 19 resized cells; 735 nets changed; whole design routed again from the guides in 56 minutes; flow extraction only
10,636e898 (tree of bd6bf46),global route,full,-8.3,-0.03,-19.0,0,n/a,,,51829,,core tree 406.5 ps and 121.3 ps skew at SS by the global-route estimate; macro gates on the register tree's root net; 857 hold endpoints and not all repairable
10,636e898 (tree of bd6bf46),detailed route,full,-123.3,-3.21,-5.0,0,0 router violations,,,,,extracted in the ECO stage before its repair; 162 setup endpoints worst at req_data[26]
11,13c5585 (tree and global route made by the committed scripts on run 10's placement),global route,full,-14.0,-0.32,10.0,0,n/a,,,51829,,core tree 336.4 ps and 54.3 ps skew at SS and 223.5 and 39.1 ps at FF by the global-route estimate; shift hold -0.9 ps before its repair
10,636e898 (tree of bd6bf46; ECO round of 35fe387),ECO round and filled,full,-6.1,-0.019,2.0,0,0 router violations; routing check 6423 corner spacings; 21643 DRC errors; LVS 10 shapes missing from the GDS,8572,,51820,,signoff run: SIGNOFF FAIL with 22 checks passed; clocks check passes; 2 slew pins at SS; core tree 379.2 ps and 102.0 ps skew at SS by the own check; the ECO reroute lost the router patches
10,636e898 (tree of bd6bf46; ECO round of 35fe387),ECO round and filled,shift,,,-23.3,0,,8572,,,,hold at FF on tst_se into scan enables (14 endpoints); removal -5.8 ps on rst_core_n
11,13c5585 (tree and global route by the committed scripts on run 10's placement; detailed route by make from 0c6a9fd),detailed route,full,-30.3,-0.745,-4.2,0,0 router violations,,,,,extracted in the ECO stage before its repair; core tree 333.6 ps and 52.0 ps skew at SS and 226.9 and 39.8 ps at FF by the own clock check on the routed database; ECO reroute and sign-off not finished
11,13c5585 (tree and global route by the committed scripts on run 10's placement; ECO round of 0c6a9fd),ECO round and filled,full,-28.9,-1.693,3.6,0,0 router violations; routing check 6413 corner spacings on M2 to M7 and further end-of-line errors; DRC 20585 errors; LVS 7 shapes missing from the GDS,8410.2,,51820,,signoff run: SIGNOFF FAIL with 22 checks passed; hold met in every mode; 1 slew pin at SS (327.2 ps); the reroute session's extraction dropped the router patches (runs/13_eco_patches.rst)
11b,run 11's routed database with the ECO round of f48bb49 and e893c08 (shift-mode hold repair; database written ahead of extraction),ECO round and filled,full,-33.3,-1.757,4.9,0,0 router violations; routing DRC and LVS clean,8412.7,53.3,51820,,signoff run --record: SIGNOFF FAIL with 23 checks passed (routing drc lvs and record failed only on their stale pending rows); 2 slew pins at SS (333.6 ps); core tree 335.3 ps and 52.5 ps skew at SS in full; 356.4 ps in shift
13a,8c03469 with &nf -D 800 in the mapping script (not committed),clock tree,full,-92.8,-7.021,9.5,n/a,n/a,,,45850,47096,delay-oriented mapping trial (runs/16_abc_mapping.rst); misses at way clock gate enables; not adopted
13b,8c03469 with &nf -D 650 in the mapping script (not committed),clock tree,full,-21.7,-0.416,5.5,n/a,n/a,,,45850,46004,delay-oriented mapping trial (runs/16_abc_mapping.rst); shift met at CTS; not adopted
13,8c03469 (make signoff from a clean checkout; release 1.0),clock tree,full,-0.6,-0.001,8.2,n/a,n/a,,,52839,53613,shift met at CTS (hold 9.1 ps); register tree 265 to 346 ps
13,8c03469,global route,full,0.0,0.0,9.7,0,n/a,,,,,setup -80.0 ps at 456 endpoints before repair; shift hold 10.0 ps after its repair
13,8c03469,detailed route,full,-48.5,-6.657,-3.8,0,0 router violations,,,,,extracted in the ECO stage before its repair; worst paths start at SDFHx1 scan flops (u_merge/item_vpn[14] at 233 ps of slew)
13,8c03469 (release 1.0),ECO round and filled,full,-21.4,-1.037,6.9,0,0 router violations; routing DRC and LVS clean,8584.5,53.8,52839,53613,signoff run: SIGNOFF FAIL with 26 checks passed (record failed on the moved cell area and wire length); port buffer missing on tst_se; core tree 350.9 ps and 66.4 ps skew at SS
13,8c03469 (release 1.0),ECO round and filled,shift,,,-2.5,0,,8584.5,53.8,,,hold at FF on u_ats_if/cpl_wptr_gray[2] into its synchronizer (1 endpoint); core tree 353.2 ps at SS
13e,run 13's routed database with the ECO round of 4e6c850 (scan flops sized; setup margin 20 ps; tst_se port buffer),ECO round rerouted,full,-3.9,-0.004,7.2,0,0 router violations,,,,,by make from run 13's routed database in a build of its own; flow's extraction; not filled or signed off (runs/17_eco_scan_flops.rst)
14,2309ab6 on run 13's routed database with the ECO round of 4e6c850,ECO round and filled,full,-3.9,-0.004,7.2,0,0 router violations; routing DRC and LVS clean,8585.6,53.8,52839,53613,signoff run: SIGNOFF FAIL with 27 checks passed; electrical passes (only its stale pending row failed); core tree 351.5 ps and 66.4 ps skew at SS (runs/18_run14_eco_signoff.rst)
14,2309ab6 on run 13's routed database with the ECO round of 4e6c850,ECO round and filled,shift,,,-4.5,0,,8585.6,53.8,,,hold at FF on u_ats_if/cpl_wptr_gray[2] into its synchronizer (1 endpoint): the repair's placement estimate of the changed net was 17 ps slow; core tree 353.8 ps at SS
15,03d9ab2 on run 13's routed database (second shift hold pass with the changed nets unwired; 30 ps setup margin),ECO round and filled,full,10.8,0.0,5.3,0,0 router violations; routing DRC and LVS clean,8586.9,53.8,52839,53613,signoff run: SIGNOFF FAIL only on the stale pending rows of slack and electrical and the recorded setup slack; every timing figure met; core tree 354.9 ps and 69.9 ps skew at SS (runs/19_run16_signoff_pass.rst)
16,695469d (release 1.1) on run 15's layout,ECO round and filled,full,10.8,0.0,5.3,0,0 router violations; routing DRC and LVS clean,8586.9,53.8,52839,53613,signoff run: SIGNOFF PASS with 29 checks passed; own checks: core tree 354.9 / 355.5 / 357.2 ps at SS (miss) with 69.9 ps skew; the others pass
17,83094d3 (gated-bank branches and macro branch buffers in the tree stage) from run 13's placement,global route,full,-0.2,-0.0004,10.0,0,n/a,,,,,core tree 329.0 ps and 43.9 ps skew at SS at global route (342.4 ps and 57.4 ps in run 13); setup -50.4 ps at 375 endpoints before repair (-80.0 at 456 in run 13)
17,83094d3 (gated-bank branches and macro branch buffers in the tree stage) from run 13's placement,ECO round rerouted,full,0.0,0.0,5.3,0,0 router violations,,,,,flow's extraction; before the ECO round -49.4 ps (TNS -4.577 ns) and hold 7.8 ps; own clock check on eco.odb by hand: core 333.3 ps full and 335.4 ps shift with 50.8 ps skew at SS; signoff run: SIGNOFF PASS with 29 checks passed; own checks through make not finished (runs/20_tree_bank_branches.rst)
18,fb7c6c2 (release 1.2) on run 17's layout (83094d3),ECO round and filled,full,17.6,0.0,5.3,0,0 router violations; routing DRC and LVS clean,8562.6,53.7,52839,53613,make signoff exit 0: signoff run SIGNOFF PASS with 29 checks passed and every own check passes; core tree 333.3 / 334.1 / 335.4 ps at SS with 50.8 ps skew; rate switch with routed delays: low phase 472.2 / 485.8 ps at SS / FF (open) (runs/21_run18_release.rst)
19,fb7c6c2 from an empty build,ECO round and filled,full,17.6,0.0,5.3,0,0 router violations; routing DRC and LVS clean,8562.6,53.7,52839,53613,make signoff exit 0 in 4 h 10 min: final DEF and netlist equal run 17's byte for byte; signoff run SIGNOFF PASS with every figure equal to run 18's; every own check passes (runs/21_run18_release.rst)
20,bd2ca9b from an empty build on a second host (Intel Xeon family 6 model 106),ECO round and filled,full,10.5,0.0,6.2,0,0 router violations,,53.7,52848,,make signoff exit 0 in 4 h 57 min: SIGNOFF PASS with 29 checks passed and every own check passes; another layout than runs 17 to 19 from another synthesized netlist (buffer names follow Yosys's memory layout); figures as reported for that host; logs not in this repository (runs/22_second_host_rebuild.rst)
21,bd2ca9b from an empty build on this host (AMD EPYC family 25 model 17),global route,full,-0.2,-0.4,10.0,,,,,52848,,detailed route stopped by the out-of-memory killer beside a testbench build and an ECO sign-off run and not restarted; every file up to cts.odb equal to run 19's byte for byte (runs/22_second_host_rebuild.rst)
22,a1d7363 (prefetch-disable ECO) on a copy of run 19's build,ECO layout filled and signed off,full,17.6,0.0,5.3,0,0 router violations; routing DRC and LVS clean,8565.5,,53475 (patched RTL),,make eco-layout then signoff run signoff/atp_eco.toml: SIGNOFF PASS with 29 checks passed; 23 cells added and 50 nets routed again with every other net held; no start cell moved or removed; two earlier layouts failed LVS (3 shorts under held M2) and DRC (4 corner spacings) (runs/23_prefetch_disable_eco.rst)
23,11265ed on a copy of run 22's build,ECO layout signed off,full,17.6,0.0,5.3,0,0 router violations; routing DRC and LVS clean,8565.5,53.8,53475 (patched RTL),,make eco-signoff: SIGNOFF PASS atp_eco with 30 checks passed (record compared) and every own check on the ECO layout passes (runs/23_prefetch_disable_eco.rst)
24,da4eafc from an empty build on this host (make signoff),"release 1.2 rebuilt and the ECO layout, both signed off",full,17.6,0.0,5.3,0,0 router violations; routing DRC and LVS clean,8565.5,53.8,52848 (release 1.2); 53475 (patched RTL),,"make signoff exit 0 in 5 h 39 min: SIGNOFF PASS atp (29 passed) and atp_eco (30 passed, record compared); every own check passes on both layouts; release 1.2 final DEF and netlist equal to run 19 byte for byte, ECO final DEF and netlist equal to run 22; release 1.3 (runs/24_release_1_3.rst)"
25,1b815a7 (patched bench) on the ECO netlists of run 22,sign-off of the patched bench only,full,,,,,,,,,,"signoff run signoff/atp_eco.toml --only lock,design,bench / coverage / gatesim / mutants (default and --seed 2): 12 runs pass in 5.8 s; 1,210 of 1,210 lines, 503 of 503 branches; gate-level 24 of 24; mutants 30 of 30 and 20 of 20, seed 2 28 of 30 and 18 of 20 (runs/24_release_1_3.rst)"
26,3ec74fa,synthesis only (make check-synth-determinism),,,,,,,,,52062,,"synth.v b76f6173cb500b90 in 47 syntheses under other environments, build folders, allocator settings and checkout paths; da4eafc's script gave 5 netlists in 42 runs and failed the check in 7 of 9 runs; cell area 6,670.8 um2 against 6,753.7 at synthesis; proved equal to release 1.2's netlist with ABC cec (runs/25_synthesis_determinism.rst)"
27,6b7b974 (revision B sources; a group for each clock fence),placed,full,-55.2,-11.5,-16.8,n/a,n/a,8094.3,52.3,52543,58562 (57462 without spares),"global placement placed each fence's group as a region of its own: 911 iterations, 531 mm of wire at the second timing-driven pass against 365 mm in release 1.2, about 3,900 more placement buffers; the same sources with the unsorted synthesis gave 520 mm and 58,732 cells (runs/26_revb_first_placement.rst)"
28,f4049f0 (fence cells moved after global placement),placed,full,0.0,0.0,-12.7,n/a,n/a,7649.9,51.0,52543,54154 (53054 without spares),"every switch and mux cell in its fence, 346 mm of wire, 1,100 spare cells in 50 clusters; placed.def 98d2ec033e0b1e03 in two builds (runs/26_revb_first_placement.rst)"
29,"run 28's placement, fence rows ending with the inverter (tree stage)",clock tree,full,0.0,0.0,6.3,n/a,n/a,,,52543,,"core tree at SS 352.3 / 353.0 / 363.4 ps in full / reduced / shift against 350, skew 60.8 ps; 89 core and 42 ck_hif tree pins over 55 ps at TT, worst 247.4 ps at the context macros' gate clock pins; shift hold +10.0 ps (runs/27_revb_first_tree.rst)"
29r,"run 29's tree, global and detailed route (no post-route round)",routed,full,-40.1,-3.30,-12.1 (FF),0,0 router violations,,,52543,,"global route -1.4 ps, 634 mm, no overflow; core tree routed 352.3 / 353.6 / 363.0 ps at SS, skew 66.8 ps; clock sinks at most 39.5 ps at TT, 99 core and 19 ck_hif inner pins over 55 ps; switch output narrower phase 499.2 ps at SS and 498.7 ps at FF with the routed delays (runs/27_revb_first_tree.rst)"
30,feacb3c on run 28's placement (tree stage),clock tree,full,0.0,0.0,8.7,n/a,n/a,,,52543,,"core tree at SS 332.1 / 333.0 / 338.8 ps in full / reduced / shift, skew 49.7 ps, every ck_tst flop within 49.9 ps at SS and 54.5 ps at FF (check-clock-tree passes); 64 core and 11 ck_hif inner pins over 55 ps at TT, no sink (runs/28_revb_tree_stage.rst)"
31,"run 28's placement, slow tree nets split with the new driver at its group's middle (tree stage)",clock tree,full,0.0,0.0,6.5,n/a,n/a,,,52543,,"core tree at SS 356.6 / 357.4 / 363.2 ps, skew 61.5 ps; 9 core inner pins over 55 ps at TT, worst 105.1 ps on the net from the switch to the register tree's root (runs/29_revb_tree_slew.rst)"
32,"run 28's placement, new drivers halfway to their group, leaf nets left alone (tree stage)",clock tree,full,0.0,0.0,10.0,n/a,n/a,,,52543,,"core tree at SS 331.7 / 332.5 / 338.3 ps, skew 40.9 ps; no clock pin over 55 ps at TT, worst 53.0 ps (runs/29_revb_tree_slew.rst)"
33,1141011 on run 28's placement (tree stage),clock tree,full,-0.2,-0.2,9.8,n/a,n/a,,,52543,,"core tree at SS 327.3 / 328.1 / 333.9 ps, skew 32.5 ps, every ck_tst flop within 32.5 ps at SS and 41.1 ps at FF; no clock pin over 55 ps at TT, worst 50.5 ps at a macro gate output and 42.9 ps at a tree buffer input; 65 nets split (runs/29_revb_tree_slew.rst)"
34,1141011 (make signoff from a clean checkout with an empty build and HOME),final and sign-off,full,12.7,0.0,2.2 (FF),0,0,8540.5,53.7,52534,61117 (60017 without spares),"netlist, placement and tree equal to the main build's run 33; post-route round from -35.2 ps; SIGNOFF FAIL with 28 passed and record failed against release 1.2's figures; setup +12.7 / +149.3 / +834.0 ps at SS, hold +2.2 ps at FF; core tree 327.5 / 328.9 / 333.6 ps, skew 40.4 ps; clock-path slew 50.6 ps at TT; 518.1 mm; check-views fails on ats_cpl_ready (4.0 ps); narrower switch phase 499.9 / 498.7 ps at SS / FF (runs/30_revb_clean_build.rst)"
35,"1141011's configuration, signoff run --record on run 34's layout",sign-off,all,12.7,0.0,2.2 (FF),0,0,8540.5,53.7,52534,61117,"SIGNOFF PASS, 28 passed, record not compared; 19 figures written to runs/signoff.csv (runs/30_revb_clean_build.rst)"
36,"1141011's configuration with run 35's runs/signoff.csv, signoff run on run 34's layout",sign-off,all,12.7,0.0,2.2 (FF),0,0,8540.5,53.7,52534,61117,"SIGNOFF PASS atp: 29 passed, record 21 of 21 (runs/30_revb_clean_build.rst)"
37,"e9f40c1 rebuilt in a separate folder (tree stage, global route)",global route,full,-10.6,-0.117,7.4,0,n/a,,,52534,,"placed DEF 955da1ad8b3e4b9b as run 34; the every-sink clock-tree check reads 77.6 ps at the tree stage and 85.6 ps after global route (MISS, flops 38.3 ps, macro pins from 242.7 ps); with the macro gate hold-back 60.4 / 66.6 ps, global route's repair at -14.0 ps (runs/31_revb_mends.rst)"
38,"633f6c9 (ATS mend, port buffers at their pins; merge unit and tree stage of e9f40c1), main build",detailed route,full,-8.4 (global route),-0.127,10.0,0,0,7688.5,51.1,53204,54424,"global route 651.7 mm, detailed route 529.7 mm with 0 violations; views of the routed database: ats_cpl_ready 1.4 ps early at SS and FF (4.0 ps in run 34); tree 334.3 ps / 75.7 ps over every sink at the tree stage, 340.8 ps / 86.7 ps (MISS) and 66.6 ps slew at TT (MISS) after detailed route (runs/31_revb_mends.rst)"
39,"1312ea7 (every RTL mend, every-sink check, macro gate hold-back), clean folder",global route,full,-0.7,-0.002,10.0,0,n/a,7723.9,51.2,53024,54689,"tree stage misses: insertion 358.7 / 361.1 / 366.9 ps at SS, flops 273.6 to 358.7 ps, 96.5 ps over every sink, 94.1 ps slew at TT at clkbuf_leaf_67_clk_regs/A; global route 672.6 mm without overflow (runs/31_revb_mends.rst)"
40,"f2bb6d9 (tree stage: stray flops to their leaf, single-load repeaters, macros within 60 ps of the latest flop) on run 39's placement",clock tree,full,0.0,0.0,8.8,n/a,n/a,,,53024,54689,"core tree 348.9 / 351.3 / 357.1 ps at SS (MISS in reduced and shift), flops 273.6 to 348.9 ps, 75.3 ps over every sink, worst clock pin 49.5 ps at TT (runs/31_revb_mends.rst)"
41,"run 40's tree stage without the single-load repeater, double width on nets to clock gates, on run 39's placement",clock tree (before the shift step),full,0.0,0.0,8.7,n/a,n/a,,,53024,54689,"core tree 326.3 / 328.7 / 336.1 ps at SS, flops 273.5 to 326.3 ps, 52.8 ps over every sink, worst clock pin 49.6 ps at TT; shift step, routing not judged (runs/31_revb_mends.rst)"
42,eaa953d (run 41's tree stage with its shift step) on run 39's placement,global route,full,-17.4,-0.223,10.0,0,n/a,,,53024,,"shift step 120 hold buffers, shift wns 0.0 hold 10.0; core tree at the tree stage 326.4 / 328.9 / 334.7 ps at SS, 52.9 ps over every sink (the ck_tst line over all trees 52.9 ps); after global route 327.0 / 329.2 / 335.1 ps, 53.9 ps over every sink, clock-path slew within 55 ps at TT; global route 675.8 mm without overflow; worst path pf[48]_reg to u_merge/state[4][1]_reg through a placement buffer 66 um from its 18 loads (runs/32_revb_release.rst)"
43,eaa953d (make signoff from a clean checkout with an empty build and HOME),final and sign-off,full,-63.6,-2.919,-1.1 (FF),0,0 router violations,8704.1,54.2,53024,62109 (61009 without spares),"netlist, placement and tree equal to run 42's; post-route round from -48.0 ps, repaired to +30.1 ps on its estimate, then every net routed again; SIGNOFF FAIL with 26 passed: slack (123 endpoints, worst from way 3's read data), electrical (37 pins over the slew limit on two placement-buffer nets, up to 473 ps), record; every own check passes, core tree 325.3 / 328.1 / 333.1 ps at SS and 51.6 ps over every sink (runs/32_revb_release.rst)"
44,744e459's flow/route.tcl on run 43's tree database,global route,full,0.0 (+20.1 worst slack),0.0,10.0,0,n/a,,,53024,,"two rounds of design and timing repair with 20 ps of setup margin: 14 slew misses left by the first round mended by the second, no pin over the slew limit (run 43: 61 pins, up to 530 ps); 78 cells and 11.8 um2 more (runs/32_revb_release.rst)"
45,744e459's flow/cts.tcl (macro reach 75 ps) and flow/route.tcl on run 43's placement,global route,full,0.0 (+19.9 worst slack),0.0,10.0,0,n/a,,,53024,,"5 macro hold-back buffers instead of 8; every sink 64.2 ps at the tree stage and 69.0 ps at global route (macro pins 257.8 to 287.5 ps, flops to 326.8 ps), insertion 326.4 / 326.8 ps at SS; 670.6 mm (runs/32_revb_release.rst)"
46,"post-route round with extraction in sessions of its own and only the changed nets unwired, on a copy of run 43's routed database",detailed route (stopped),full,,,,,16794 after the first iteration,,,53024,,"repair as run 43 (before -48.0 ps, 878 nets changed); the router worked the whole die and stopped with DRT-1231 on an unchanged neighbour's pin; with 8,287 neighbour nets unwired, 16,794 violations after the first iteration, then killed by the out-of-memory killer beside a CI run; no result, flow unchanged (runs/32_revb_release.rst)"
47,threshold-voltage swap stage (flow/eco_vt.tcl) on a copy of run 43's eco.odb,final and sign-off,full,+3.0 (worst slack),0.0,+3.1 (FF),0,0 router violations (no wire changed),,,53024,,"159 cells one or two flavours faster or slower (104 to LVT, 55 to SLVT), flops and clock cells kept; sign-off on the finished layout: slack 66 of 66, lvs, drc, equiv, gatesim pass; electrical fails on run 43's 37 slew pins, which the stage does not touch (runs/32_revb_release.rst)"
48,10a8632 (make signoff from a clean checkout with an empty build and HOME),final and sign-off,full,+13.6 (worst slack),0.0,+5.4 (FF),0,0 router violations,9035.3,55.2,55379,64971 (63871 without spares),"post-route round from -34.4 ps to +13.6 ps after the reroute, threshold-voltage stage 0 swaps; sign-off passes every check but record (run 35's figures), then SIGNOFF PASS with --record; own checks pass but the clock-path slew check and the rate-switch netlist simulations (outputs unknown at 653.7 ns, no command out; zero-delay run past 900 s; retry_held without reset read by head_match): 5 inner core-tree pins at 55.5 to 58.5 ps at TT against 55 ps (trunk nets clk_regs and clknet_0_clk); core tree 335.7 / 337.8 / 343.3 ps, 62.3 ps over every sink (runs/32_revb_release.rst)"
49,f0d2bd7's post-route round on run 48's routed database,post-route round (stopped in the reroute),full,,,,,,,,55379,,"every tree's drivers sized on the routed wires: three trunk drivers to BUFx24, clk_regs 58.1 -> 57.4 ps at TT, the net wire-bound (runs/32_revb_release.rst)"
50,"7ea26c5 (not on main: triple-width rule for slow clock nets in the post-route round, with f0d2bd7's BUFx24 over neighbours) on run 48's placement",post-route reroute (stopped),full,,,,,0 router violations after the reroute,,,55379,,"stopped by DPL-0033: three BUFx24 trunk drivers held FIRM overlap their neighbours; f0d2bd7 reverted (70f2e7b); triple width is not in the LEF width tables, rule dropped (runs/33_revb_tree_twins.rst)"
51,33ddf42 (make signoff from a clean checkout; run 48's RTL with twinned first buffers at the tree stage),"detailed route, post-route round (stopped)",full,"-11.3 (routed, before the round)",-0.025,"-0.9 (FF, before the round)",0,0 router violations,,,55379,,"3 first buffers twinned; routed clock-path slew 50.3 ps at TT worst (run 48: 58.5 ps), check-clock-slew and check-clock-tree pass on routed.odb (332.0 / 333.8 / 339.6 ps, 62.4 ps over every sink); router OOM-killed twice beside compile jobs and resumed; stopped in the reroute, RTL outdated (runs/33_revb_tree_twins.rst)"
52,6e68fec (make gds from a clean checkout with an empty build and HOME; passes that end at the tail),"tree stage, global route (stopped)",full,-47.7 (tree stage),-10.439,+5.8 (tree stage),,,,,57498,,"tree stage repair from -102.9 ps on 885 endpoints to -46.6 ps on 601; worst paths from the retry register through the head page compare's incrementer, admission (retry_urgent, retry_take, wait_block) and the merge unit's allocation; run 51 read -1.0 ps at this stage; stopped (runs/34_revb_retry_compare.rst)"
53,96a4fcc (make gds from a clean checkout with an empty build and HOME; the head page compare without the adder),post-route round (running at this record),full,"-39.0 (routed, before the round)",-0.183,"+6.7 (routed, before the round)",0,0 router violations,,,58652,,"tree stage repair from -149.4 ps on 115 endpoints to +0.045 ps (-0.2 ps after the stage); 4 first buffers twinned; global route 0 overflow, 20 ps margin met; detailed route 1 h 24 min, 0 violations; post-route round: clock pins 54.1 -> 53.3 ps at TT, 906 nets repaired, reroute running (runs/34_revb_retry_compare.rst)"
54,e79b89f (make signoff from a clean checkout with an empty build and HOME; RTL and flow of 96a4fcc),detailed route (router killed for memory),full,-0.2 (tree stage); 0.0 at global route with 20 ps margin,-0.0002 (tree stage),+7.4 (tree stage); +10.0 at global route,0,"20,169 after iteration 0, 2,798 after 1, 2,063 after 2",,,58652,,"every printed figure equal to run 53 up to detailed route (twins, tree stage, 716,772 um of global route); slower host: placement 26 min, tree stage 52, global route 54, detailed route iterations 0 to 2 took 48, 76 and 62 min; router OOM-killed in iteration 3 by a sign-off run started beside it (runs/35_revb_rebuild.rst)"
55,5a03c66 (make signoff from a clean checkout with an empty build and HOME; a flush written during the sweep runs the flush again),detailed route (router killed for memory),full,-0.2 (tree stage); 0.0 at global route with 20 ps margin,-0.0002 (tree stage),"-167.4 (tree stage, scan chain heads); +10.0 at global route",0,"20,486 after iteration 0, 3,082 after 1, 2,430 at 60% of 2",,,59512,,"router OOM-killed in iteration 2 beside simulation jobs; tree stage hold pass stopped (RSZ-0064) with the 8 chain heads 60 to 167 ps short from tst_si; global route repaired them; 715,522 um of global route; stage times as run 54 (runs/36_revb_flush_rebuild.rst)"
