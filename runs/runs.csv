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
7,cee7e01,clock tree,shift,-863.8,-3.7,10.0,n/a,n/a,,,,,reset-to-output paths in test mode; bounded in shift.sdc at c1b43bb, after the run
7,cee7e01,global route,full,-101.7,-28.5,-96.2,0,n/a,,,,,setup -355.5 before repair; hold repair stopped after 76 buffers
7,3f5b1b9 (route from run 7's global route; four iterations),routed and filled,full,-136.9,,-99.3,0,71 router; 10 DRC markers; 6 LVS shorts,8782,55.2,52060,65964,cells after tree and repair; core tree 519.5 ps insertion and 203.6 ps skew at SS (make check-clock-tree)
7,3f5b1b9,routed and filled,shift,,,-138.6,0,,8782,55.2,,,hold at FF
