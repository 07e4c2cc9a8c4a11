run,commit,date,stage reached,LANES,cells,core um,utilization %,WNS ps (SS),TNS ps (SS),worst hold ps,overflow,DRC,record
first-synthesis-2,1df24ed,2026-12-19,synthesis,2,64658 (synthesis),,,,,,,,first_synthesis.rst
first-synthesis-1,225a0c0,2026-12-19,synthesis,1,43740 (synthesis),,,,,,,,first_synthesis.rst
placement-1,5a0aa18,2026-12-20,detailed placement,1,46506 + 6037 taps,146.1 x 189.5,55,+7.5,0,-7.6 (ideal clocks),not run,not run,placement.rst
clock-tree-1,225a0c0,2026-12-20,clock tree,1,55225,146.1 x 189.5,,+4.0,0,+9.0 (FF),,,clock_tree_and_global_route.rst
global-route-1,225a0c0,2026-12-20,global route,1,55712,146.1 x 189.5,,+9.8,0,+13.1 (FF),0,,clock_tree_and_global_route.rst
first-full-pass-1,8235c10,2026-12-20,sign-off (make signoff from a clean clone),1,52679 + taps and fill,145.9 x 189.3,57.2,-8.1,-13.7,-3.1 (FF),0,0 router and 0 DRC markers,first_full_pass.rst
base,1d530fa,2026-12-20,detailed route (repeat of the second pass),1,52471 + taps,145.9 x 189.3,,-13.0,-29.5,-3.9 (FF),0,0 router markers,closure_pass.rst
closure-pass-1,c8e37c3,2026-12-20,detailed route; ECO stage stopped (DRT-1231),1,52946 + taps,145.9 x 189.3,,-1.6,-2.8,-6.8 (FF),0,0 router markers,closure_pass.rst
closure-pass-2,648bae8,2026-12-20,sign-off (make signoff from a clean clone; SIGNOFF OPEN),1,52921 + taps and fill,145.9 x 189.3,,+3.5,0,+2.5 (FF),0,0 router and 0 DRC markers,closure_pass.rst
trim-trial,7f9e9bd,2026-12-20,sign-off (ECO stage again on closure-pass-2's routed database; SIGNOFF PASS with the empty pending list; not a clean run),1,52921 + taps and fill,145.9 x 189.3,,+3.5,0,+2.5 (FF),0,0 router and 0 DRC markers,closure_pass_3.rst
closure-pass-3,7f9e9bd,2026-12-20,detailed route (stopped; 13 slew violations from the global route stage),1,52946 + taps,145.9 x 189.3,,+20.2 (global route),0,+3.1 (FF; global route),0,,closure_pass_3.rst
closure-pass-4,6f1118a,2026-12-20,global route (stopped at -33.8 ps),1,52968 + taps,145.9 x 189.3,,-33.8 (global route),-280.2,+6.0 (FF; global route),0,,closure_pass_3.rst
grt-trial,ede3b99,2026-12-20,global route stage alone on closure-pass-4's tree database,1,52973 + taps,145.9 x 189.3,,-18.3 (global route),-18.3,+6.0 (FF; global route),0,,closure_pass_3.rst
closure-pass-5,164528a,2026-12-20,sign-off (make signoff from a clean clone of ede3b99 restarted at the global route stage on 164528a; SIGNOFF FAIL on hold at SS by 1.1 ps),1,52991 + taps and fill,145.9 x 189.3,57.2,+5.3,0,+2.2 (FF); -1.1 (SS),0,0 router and 0 DRC markers,closure_pass_3.rst
closure-pass-6,cee952b,2026-12-20,sign-off (make signoff in the clone of closure-pass-5 at cee952b from the ECO stage; SIGNOFF PASS),1,52991 + taps and fill,145.9 x 189.3,57.2,+5.3,0,+2.2 (FF); +9.1 (SS),0,0 router and 0 DRC markers,closure_pass_3.rst
rep-a,6c959c3,2026-12-21,clock tree (make cts; repeat comparison with rep-b),1,52518 (tree),145.9 x 189.3,,,,,,,release_1_1.rst
rep-b,6c959c3,2026-12-21,clock tree (make cts; equal to rep-a up to placement; 3 cells mirrored differently after the tree),1,52518 (tree),145.9 x 189.3,,,,,,,release_1_1.rst
rel-58399fe,58399fe,2026-12-21,global route (stopped: two builds' tree databases differed in 3 orientations),1,52520 (tree),145.9 x 189.3,,,,,,,release_1_1.rst
release-1.1,1750f7c,2026-12-21,sign-off (make signoff from a clean clone; 15 own checks pass; SIGNOFF FAIL on the slew of one pin),1,53004 + taps and fill,145.9 x 189.3,57.2,+3.6,0,+3.1 (FF); +8.9 (SS),0,0 router and 0 DRC markers,release_1_1.rst
release-1.1-b,1750f7c,2026-12-21,hand-off views (make layout from a clean clone; equal to release-1.1 at every stage),1,53004 + taps and fill,145.9 x 189.3,57.2,+3.6,0,+3.1 (FF),0,0 router markers,release_1_1.rst
rel-442d859,442d859,2026-12-21,sign-off (make signoff from a clean clone; 15 own checks pass; SIGNOFF PASS; --release SIGNOFF PASS),1,53006 + taps and fill,145.9 x 189.3,57.2,+3.2,0,+3.1 (FF); +9.7 (SS),0,0 router and 0 DRC markers,release_1_1.rst
rel-8653cde,8653cde,2026-12-21,detailed route (stopped: DRT-0222 on a tie cell's net of one pin that the restitch stage left),1,50149 (global route),145.9 x 189.3,,+20.0 (global route),0,+6.0 (FF; global route),0,,release_1_2.rst
rel-15b8a6c,15b8a6c,2026-12-21,sign-off (make signoff from a clean clone; 16 own checks pass; SIGNOFF PASS),1,50156 + taps and fill,145.9 x 189.3,56.4,+4.4,0,+3.6 (FF); +8.3 (SS),0,0 router and 0 DRC markers,release_1_2.rst
rel-442d859-b,442d859,2026-12-21,hand-off views (make layout from a clean clone; equal to rel-442d859 at every stage),1,53006 + taps and fill,145.9 x 189.3,57.2,+3.2,0,+3.1 (FF),0,0 router markers,release_1_1.rst
rel-15b8a6c-b,15b8a6c,2026-12-21,hand-off views (make layout from a clean clone; equal to rel-15b8a6c at every stage),1,50156 + taps and fill,145.9 x 189.3,56.4,+4.4,0,+1.5 (FF; flow),0,0 router markers,release_1_2.rst
rel-c2e6048,c2e6048,2026-12-21,sign-off (make signoff from a clean clone; 19 own checks pass; SIGNOFF FAIL on lock alone: a locked test input edited),1,50156 + taps and fill,145.9 x 189.3,56.4,+4.4,0,+3.6 (FF); +8.3 (SS),0,0 router and 0 DRC markers,release_1_2_1.rst
rel-65b71f6,65b71f6,2026-12-21,sign-off (make signoff from a clean clone; 19 own checks pass; SIGNOFF PASS),1,50156 + taps and fill,145.9 x 189.3,56.4,+4.4,0,+3.6 (FF); +8.3 (SS),0,0 router and 0 DRC markers,release_1_2_1.rst
rel-bf02f6c,bf02f6c,2026-12-22,sign-off (make signoff from a clean clone; 19 own checks pass; SIGNOFF FAIL: setup -1.5 ps on one endpoint and gate-level simulation from one random initial state),1,48512 + taps and fill,145.9 x 189.3,,-1.5,-1.5,+3.2 (FF),0,0 router and 0 DRC markers,release_1_3.rst
rel-e92bf48,e92bf48,2026-12-22,detailed routing (make signoff from a clean clone; stopped with 73 rect-only router markers on the trunk nets),1,47753 at global route,145.9 x 189.3,,,,,,73 router markers (stopped),release_1_3.rst
rel-22b04c4,22b04c4,2026-12-22,sign-off (make signoff from a clean clone; 19 own checks pass; SIGNOFF PASS; --release SIGNOFF PASS),1,47754 + taps and fill,145.9 x 189.3,55.5,+3.3,0,+3.7 (FF); +9.8 (SS),0,0 router and 0 DRC markers,release_1_3.rst
rel-22b04c4-b,22b04c4,2026-12-22,second build (make signoff from another clean clone; equal to rel-22b04c4 in all 35 compared files; 19 own checks pass; its sign-off command stopped on a full disk and gave no verdict),1,47754 + taps and fill,145.9 x 189.3,55.5,+3.3,0,+3.7 (FF),0,0 router markers,release_1_3.rst
drc-seeds-2,65b71f6,2026-12-22,"drc group alone (--only drc) with seeds 272 and 291 to 684 on a new build of 65b71f6 to its GDS; 16 ran to their end and passed, 378 stopped by screening; all 320 windows checked over the runs up to seed 684",1,,145.9 x 189.3,,,,,,0 judged DRC markers,release_1_2_1.rst
build-22b04c4,22b04c4,2026-12-22,"make final and make views from a clean clone, for the power-up runs and the drc screening; equal to rel-6b92099 in all 35 compared files",1,47754 + taps and fill,145.9 x 189.3,,,,,,,release_1_3_1.rst
power-up-states,6b92099,2026-12-22,"gate-level benches of release 1.3's bench and the corrected bench from 1,000 random initial states on both netlists of build-22b04c4: 35 (synthesis) and 51 (final) failures with release 1.3's bench, none with the corrected bench",1,,,,,,,,,release_1_3_1.rst
rel-6b92099,6b92099,2026-12-22,sign-off (make signoff from a clean clone; 21 own checks pass; SIGNOFF PASS; --release SIGNOFF PASS),1,47754 + taps and fill,145.9 x 189.3,55.5,+3.3,0,+3.7 (FF); +9.8 (SS),0,0 router and 0 DRC markers,release_1_3_1.rst
drc-seeds-3,6b92099,2026-12-22,"drc group alone (--only drc) with 53 seeds chosen from seeds 1 to 505 screened on build-22b04c4, run to their end on the GDS of rel-6b92099; all 55 complete runs with the release's own draw passed; all 320 windows checked",1,,145.9 x 189.3,,,,,,0 judged DRC markers,release_1_3_1.rst
spares-trial,a66c5be,2026-12-22,"flow from rel-6b92099's 9_stitched.odb with the spare stage to GDS; its databases equal rel-b319ed7's; GDS of the drc seeds",1,48246 + taps and fill,145.9 x 189.3,55.7,+4.3,0,+5.1 (FF),0,0 router markers,release_1_4.rst
rel-fca595c,fca595c,2026-12-23,"make signoff from a clean clone: 22 of 23 own checks pass (check-targets-negative could not build its bad database on the dont_touch spares), sign-off run stopped; --release on its build SIGNOFF PASS",1,48246 + taps and fill,145.9 x 189.3,55.7,+4.3,0,+5.3 (FF); +10.5 (SS),0,0 router and 0 DRC markers,release_1_4.rst
rel-b319ed7,b319ed7,2026-12-23,sign-off (make signoff from a clean clone; 23 own checks pass; SIGNOFF PASS; --release SIGNOFF PASS; equal to rel-fca595c in 37 files),1,48246 + taps and fill,145.9 x 189.3,55.7,+4.3,0,+5.3 (FF); +10.5 (SS),0,0 router and 0 DRC markers,release_1_4.rst
drc-seeds-4,b319ed7,2026-12-23,"drc group alone (--only drc) with 43 seeds chosen from seeds 1 to 286 screened on spares-trial's GDS, run to their end on that GDS (equal to rel-b319ed7's); all 45 complete runs with the release's own draw passed; 295 of 320 windows checked",1,,145.9 x 189.3,,,,,,0 judged DRC markers,release_1_4.rst
rel-0af92e2,0af92e2,2026-12-23,sign-off (make signoff from a clean clone; 24 own checks pass; SIGNOFF PASS; --release SIGNOFF PASS; equal to rel-b319ed7 in 37 files),1,48246 + taps and fill,145.9 x 189.3,55.7,+4.3,0,+5.3 (FF); +10.5 (SS),0,0 router and 0 DRC markers,release_1_4.rst
drc-seeds-5,b319ed7,2026-12-23,"drc group alone (--only drc) with 20 seeds chosen from seeds 1 to 560 screened (287 to 560 on rel-b319ed7's GDS), run to their end on rel-b319ed7's GDS (equal to rel-0af92e2's); with drc-seeds-4 and the release's own draw, 65 complete runs passed; 320 of 320 windows checked",1,,145.9 x 189.3,,,,,,0 judged DRC markers,release_1_4.rst
rel-0af92e2-b,0af92e2,2026-12-23,"make layout from a second clean clone, to compare: equal to rel-0af92e2 in 37 files (BUILDS EQUAL)",1,48246 + taps and fill,145.9 x 189.3,55.7,,,,0,,release_1_4.rst
rel-761b5ba,761b5ba,2026-12-23,"sign-off (make signoff from a clean clone; 23 of 24 own checks pass, check-targets fails on skew 81.7 ps at SS; SIGNOFF FAIL, 26 passed, clocks fail on clock pin slew 64.29 ps at TT and goals on die area 29,093 um2)",1,48261 + taps and fill,146.0 x 189.3,,+7.3,0,+4.4 (FF); +11.0 (SS),0,0 router markers; drc group passes,core_reset_mend.rst
eco-trial-1,fe05ee2,2026-12-23,"ECO stage of fe05ee2 on rel-761b5ba's 13_route.odb: skew trim swaps one SRAM clock leaf, spread 77.7 ps in the ECO session",1,,146.0 x 189.3,,+7.3,0,+4.4 (FF),,,core_reset_mend.rst
groute-trial-1,578cfb6,2026-12-23,"global route stage of 578cfb6 from rel-761b5ba's 11_cts.odb: 3 clock nets buffered, no clock pin over 55 ps on the estimate; then detailed routing (0 router markers, worst clock pin slew 48.0 ps SS, 44.6 ps TT) and the ECO stage (spread 75.5 ps)",1,48308,146.0 x 189.3,,+4.6,0,+3.8 (FF),0,0 router markers,core_reset_mend.rst
rel-fe05ee2,fe05ee2,2026-12-23,"make signoff from a clean clone, stopped after check-targets (skew 77.7 ps at SS, 69.3 ps at FF, PASS) and check-targets-negative (PASS); other own checks and the sign-off command not run",1,,146.0 x 189.3,,+7.3,0,+4.4 (FF),0,,core_reset_mend.rst
rel-7efb9c0,7efb9c0,2026-12-24,"make signoff from a clean clone and --release on its build: own skew 77.9 ps at SS after the skew trim, own checks passing to power-up-negative; --release clocks FAIL on port skew 43.25 ps (left_word[6], limit 41.65 ps), 24 groups passed; both stopped",1,48291 + taps and fill,145.9 x 189.3,55.8,+4.3,0,+3.0 (FF),0,0 router markers,release_1_5.rst
eco-trial-2,c0c8b2d,2026-12-24,"ECO stage of c0c8b2d on rel-7efb9c0's 13_route.odb, 4 threads: the port trim swaps the lane's left clock gate RVT to SLVT, port register worst 45.8 to 34.2 ps from its target, spread 85.9 to 71.1 ps; 14_eco.odb byte-equal to rel-c0c8b2d's",1,48291,145.9 x 189.3,,+7.6,0,+3.5 (FF),,,release_1_5.rst
rel-c0c8b2d,c0c8b2d,2026-12-24,"release 1.5: rel-7efb9c0's clone brought to c0c8b2d, make signoff again from the ECO stage (24 own checks pass; SIGNOFF PASS, 28 passed); --release SIGNOFF PASS (29 passed); port skew 31.4 ps, own skew 71.1/62.9 ps, clock slew 49.2 ps at TT",1,48291 + taps and fill,145.9 x 189.3,55.8,+7.6,0,+2.6 (FF); +19.1 (SS),0,0 router and 0 DRC markers,release_1_5.rst
drc-seeds-6,c0c8b2d,2026-12-24,"drc group alone (--only drc -j 2) with seeds 1, 13, 46, 65, 24, 19, 75, 47, 149, 158, 7 and 128 on rel-c0c8b2d's GDS: all twelve pass with 0 judged markers; with the release's own draw 216 of 320 windows checked",1,,145.9 x 189.3,,,,,,0 judged DRC markers,release_1_5.rst
rel-a3042c8,a3042c8,2026-12-24,"make signoff from a clean clone of a3042c8 (c0c8b2d's RTL, constraints and flow); build equal to rel-c0c8b2d's in all 37 compared files; --release SIGNOFF PASS (29 passed); make signoff's 24 own checks passed and its sign-off command stopped (folder held by the --release run), then make signoff again in the unchanged clone: 24 own checks pass, SIGNOFF PASS (28 passed)",1,48291 + taps and fill,145.9 x 189.3,55.8,+7.6,0,+2.6 (FF); +19.1 (SS),0,0 router and 0 DRC markers,release_1_5.rst
drc-seeds-7,c0c8b2d,2026-12-24,"drc group alone (--only drc -j 2) with seeds 130, 45, 145, 111, 41, 2, 10, 50, 78 and 93 on rel-c0c8b2d's GDS (equal to rel-a3042c8's shape by shape): all ten pass with 0 judged markers; 248 of 320 windows checked with the release's draw and 22 seeds",1,,145.9 x 189.3,,,,,,0 judged DRC markers,release_1_5.rst
rel-a3042c8-b,a3042c8,2026-12-24,"release 1.5's sign-off run: make signoff from a second clean clone of a3042c8 in one invocation (24 own checks pass; SIGNOFF PASS, 28 passed); --release with its own --out SIGNOFF PASS (29 passed); build equal to rel-a3042c8's in all 37 compared files",1,48291 + taps and fill,145.9 x 189.3,55.8,+7.6,0,+2.6 (FF); +19.1 (SS),0,0 router and 0 DRC markers,release_1_5.rst
