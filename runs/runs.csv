run,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow_gcells,drc,cell_area_mm2,cells,record
01,c3c82a1,synthesis,-1.555,-528.9,,,,2.136,137331,01-first-synthesis.rst
02,c3c82a1,placement,0.061,0.0,0.050,30134,,2.608,,02-first-placement.rst
03,c3c82a1,clock tree,-0.724,-15.9,0.078,,,,,03-first-clock-tree.rst
04,df2b0ca,synthesis,-1.865,-673.8,,,,2.138,137916,04-clock-tree-buffers.rst
04,df2b0ca,placement,-0.934,-19.0,0.049,,,2.582,,04-clock-tree-buffers.rst
04,df2b0ca,clock tree,-0.042,-0.2,0.086,,,,,04-clock-tree-buffers.rst
05,df2b0ca,clock tree,0.050,0.0,0.080,,,,,04-clock-tree-buffers.rst
06,1a35438,placement,-1.007,-1.0,0.049,,,2.644,139643,06-placement-requant-stage.rst
07,08d6573,placement,0.276,0.0,0.049,,,2.652,139946,07-placement-second-repair.rst
08,6e2fb7e,placement (CI),0.276,0.0,0.049,,,2.652,139946,08-ci-clean-clone.rst
09,85f042e,clock tree,-0.170,-1.4,0.100,,,,,09-first-route.rst
09,85f042e,route (time limit),-5.021,-948.9,-0.266,121961,332945,2.821,,09-first-route.rst
10,working tree,placement (floorplan trial 10),0.419,0.0,0.049,48620,,2.301,,10-floorplan-channels.rst
11,855638f,synthesis,-1.607,-397.7,,,,1.886,120778,11-area-cuts.rst
12,1b89c25,placement (CI),0.419,0.0,0.049,,,2.301,120778,12-first-signoff.rst
12,1b89c25,clock tree (CI),0.150,0.0,0.100,,,,,12-first-signoff.rst
12,1b89c25,route (CI),0.056,0.0,-0.175,51640,3086,,,12-first-signoff.rst
12,0f19db3,placement (CI),0.455,0.0,0.049,,,2.297,120778,12-first-signoff.rst
12,0f19db3,clock tree (CI),0.190,0.0,0.100,,,,,12-first-signoff.rst
12,0f19db3,route (CI),0.154,0.0,-0.182,46547,1422,2.455,,12-first-signoff.rst
12,0f19db3,whole sign-off,-1.675,-59.5,-0.337,,837,2.455,,12-first-signoff.rst
13a,working tree,route and ECO,-2.985,,0.077,41603,111,,,13-route-closure.rst
13b,working tree,route and ECO,-0.990,,0.074,,111,2.335,,13-route-closure.rst
13c,e220e6e,placement (CI),0.451,0.0,0.049,,,2.335,120733,13-route-closure.rst
13c,e220e6e,route and ECO (CI),-0.989,-17.9,0.066,49613,0,2.466,,13-route-closure.rst
14,e220e6e,whole sign-off,-0.792,-8.7,0.003,,0,2.466,,14-whole-signoff.rst
15a,f019fde,placement,0.457,0.0,0.086,,,2.361,121772,15-fanout-copies.rst
15a,f019fde,clock tree,-0.183,-0.4,0.088,,,,,15-fanout-copies.rst
15a,f019fde,global route (stopped in detailed route),,,,81687,264564,,,15-fanout-copies.rst
15b,f019fde,global route (stopped in detailed route),-0.21,,-1.07,52063,1367976,,,15-fanout-copies.rst
15c,f019fde,global route (stopped in detailed route),-0.21,,-1.07,52063,197308,,,15-fanout-copies.rst
15d,f019fde,global route (stopped in detailed route),-0.60,,-0.29,61209,219882,,,15-fanout-copies.rst
15e,ce78d0a,route and ECO (final),-1.067,-21.7,0.067,49613,0,2.466,,15-fanout-copies.rst
16,ce78d0a,whole sign-off,-0.977,-12.2,0.000,,0,2.466,,16-whole-signoff.rst
17a,working tree,ECO round (trial),-1.132,,0.064,,,,,17-eco-ports-clocks.rst
17b,working tree,ECO round (trial),-1.054,,0.063,,42,,,17-eco-ports-clocks.rst
17c,working tree,ECO round (trial),-1.035,,0.063,,0,,,17-eco-ports-clocks.rst
17c,working tree,sign-off --only slack electrical clocks,-0.838,-9.7,-0.015,,,,,17-eco-ports-clocks.rst
17d,working tree,ECO round (trial),-1.041,-53.6,0.063,,0,,,17-eco-ports-clocks.rst
17e,731ebee,route and ECO (final),-1.052,-20.4,0.066,,0,2.467,,17-eco-ports-clocks.rst
17p,working tree,global route of packed compare arrays (stopped in detailed route),-3.267,,-0.811,,127419,,120616,17-eco-ports-clocks.rst
17f,107768c,route and ECO (final; CI on a clean clone),-1.073,-20.9,0.066,,0,2.467,,17-eco-ports-clocks.rst
17f,107768c,whole sign-off,-0.875,-10.4,0.066,,0,2.467,,17-eco-ports-clocks.rst
18-route,90116b2,route (flow rebuilt on a new machine),-1.120,-20.75,-0.591,,0,,,18-useful-skew-reset-taps.rst
18-eco,90116b2,ECO round of run 17 on that route,-1.069,-19.96,0.064,,0,,,18-useful-skew-reset-taps.rst
18a,working tree,repair_clock_tree -useful_skew (round undone),-1.069,-19.96,0.064,,,,,18-useful-skew-reset-taps.rst
18b,working tree,repair_routed_timing -all_gains (no round kept),-1.069,-19.96,0.064,,,,,18-useful-skew-reset-taps.rst
18c,working tree,ECO round with skew chains bounded by slack ahead (first route; stopped),-1.156,,-1.500,,,,,18-useful-skew-reset-taps.rst
18e,eb2457d,route and ECO (final),-0.263,-1.2,0.060,,0,2.469,,18-useful-skew-reset-taps.rst
18e,eb2457d,sign-off --only slack electrical clocks,-0.133,-1.90,0.028,,,,,18-useful-skew-reset-taps.rst
18e,eb2457d,whole sign-off,-0.133,-1.90,0.028,,0,2.469,,18-useful-skew-reset-taps.rst
19a,working tree,route stage on the platform's cell views (global-route repair; stopped),-1.722,-187.6,,,,,,19-signoff-timing-closing-eco.rst
19b,working tree,ECO round timed as sign-off (first route at its time limit; stopped),-0.975,,0.032,,43,,,19-signoff-timing-closing-eco.rst
19c,working tree,closing ECO with skew chains only: sign-off --only slack electrical,-0.189,-2.66,0.046,,0,,,19-signoff-timing-closing-eco.rst
19d,e7f9cec,closing ECO with earlier SRAM clocks (final; flow timed as sign-off),-0.189,-2.8,0.059,,0,2.470,,19-signoff-timing-closing-eco.rst
19d,e7f9cec,sign-off --only slack electrical,-0.107,-0.234,0.059,,,,,19-signoff-timing-closing-eco.rst
20a,working tree,closing ECO of run 19 with clock-edge and input-path steps; two rounds,-0.267,,0.058,,0,,,20-leaf-chains-input-paths.rst
20b,working tree,closing ECO with one chain per late register,-0.204,,-0.016,,0,,,20-leaf-chains-input-paths.rst
20c,working tree,20b with unchanged cells held (stopped in detailed routing),,,,,25,,,20-leaf-chains-input-paths.rst
20d,907efa3,closing ECO with leaf chains; input-path and clock-edge steps; cells held (final; flow timed as sign-off),-0.212,,0.059,,0,,,20-leaf-chains-input-paths.rst
20d,907efa3,sign-off --only slack electrical,-0.097,-0.097,0.060,,,,,20-leaf-chains-input-paths.rst
20e,working tree,20d with a hold reserve of 0.12 ns,-0.391,,0.056,,,,,20-leaf-chains-input-paths.rst
20f,working tree,20d with own chains for late registers of full leaves (route at its time limit),-0.147,,-0.083,,8,,,20-leaf-chains-input-paths.rst
20g,working tree,20d with x4 buffers and inverters on every late path (route at its time limit),-0.771,,0.026,,10,,,20-leaf-chains-input-paths.rst
20d,907efa3,whole sign-off (SIGNOFF FAIL: exceptions read an edited constraints file; slack and rtl open; 26 passed),-0.097,-0.097,0.060,,0,2.470,,20-leaf-chains-input-paths.rst
20d,907efa3,sign-off --only exceptions on the untouched files (passed),,,,,,,,20-leaf-chains-input-paths.rst
21f,bc47d3f,"closing ECO pass 1 (sign-off --only slack,electrical: 4 SRAM reads miss)",-0.024,-0.072,0.059,,,2.470,,21-late-path-sizes.rst
21g,05912c1,whole sign-off (SIGNOFF OPEN: rtl open; 28 passed),0.013,0.0,0.056,,0,2.470,,21-late-path-sizes.rst
22a,e752702,route stage; taps centred; no repair_design in the route stage (detailed route at its 1800 s limit),-0.93,-5.16,-0.04,,1259,,120854,22-register-port-grid-views.rst
22b,22b671b,route stage; taps 300 um east (detailed route at its 1800 s limit),-0.17,-0.27,0.01,,1638,,120854,22-register-port-grid-views.rst
22b,22b671b,ECO round (flow's extraction; 222 antenna nets),0.045,,-0.054,,75,,120854,22-register-port-grid-views.rst
22b,22b671b,closing ECO pass 1 (timed as sign-off times; 222 antenna nets),-0.145,,0.057,,65,,120854,22-register-port-grid-views.rst
22b,22b671b,closing ECO pass 2 (222 antenna nets),-0.353,,-0.020,,60,,120854,22-register-port-grid-views.rst
22b,22b671b,final (not closed),-0.667,-1.3,-0.021,,60,2.473,120854,22-register-port-grid-views.rst
22t,working tree,trial: detailed route of 22b given 4200 s (stopped at 3060 s),,,,,1024,,120854,22-register-port-grid-views.rst
22t,working tree,trial: 22b's first closing pass with three rounds of antenna repair on detailed routes (4 antenna nets),,,,,48,,120854,22-register-port-grid-views.rst
22t,working tree,trial: route stage with routing obstructed in the west margin (stopped),,,,,189031,,120854,22-register-port-grid-views.rst
22t,working tree,trial: global route with the south channels 90 um wide (13% of the die over capacity),,,,,,,120854,22-register-port-grid-views.rst
23a,working tree,route stage; new floorplan; macro blockages two gcells (stopped in detailed route),,,,,1985,,120854,23-route-convergence.rst
23b,working tree,route stage; new floorplan; one gcell (detailed route 180 s; cells carried across lb2),-1.54,,-0.07,,0,,120854,23-route-convergence.rst
23c,working tree,route stage; runs/22 floorplan; one gcell (stopped in detailed route),,,,,94417,,120854,23-route-convergence.rst
23d,c6d6072,route stage; new floorplan; one gcell; cells carried across a macro put back (detailed route 204 s),-0.036,-0.17,-0.093,,0,,120854,23-route-convergence.rst
23d,c6d6072,sign-off --only slack electrical on the route stage,-0.150,-0.150,-0.154,,,,,23-route-convergence.rst
23e,working tree,ECO round with setup and hold repair (flow's extraction),-1.232,,0.066,,0,,120854,23-route-convergence.rst
23f,a85594b,ECO round with electrical repair only (flow's extraction),-0.091,,-0.004,,0,,120854,23-route-convergence.rst
23f,a85594b,closing ECO pass 1 (timed as sign-off times),-0.961,,0.050,,0,,120854,23-route-convergence.rst
23f,a85594b,closing ECO pass 2,-0.962,,0.056,,0,,120854,23-route-convergence.rst
23f,a85594b,final (flow timed as sign-off),-1.098,-1.6,0.058,,0,2.445,120854,23-route-convergence.rst
23f,a85594b,sign-off --only slack electrical on the final,-0.858,-1.261,0.041,,,,,23-route-convergence.rst
24n,401a737,new layout of the changed RTL: global route timing and faults after the first detailed pass (7 threads),-1.29,-26.9,-0.47,,260963,,120960,24-eco-on-frozen-layout.rst
24,fd76dad,ECO on the frozen 5_close.def (flow timed as sign-off),0.094,0.0,0.017,,0,2.445,120960,24-eco-on-frozen-layout.rst
24f,329bb1f,ECO final (make eco-timing in CI),0.086,0.0,0.013,,,2.445,120960,24-eco-on-frozen-layout.rst
24s,329bb1f,whole sign-off of the ECO layout,0.172,0.0,0.012,,0,2.445,120960,24-eco-on-frozen-layout.rst
24s2,ab283e2,second whole sign-off of the ECO layout (SIGNOFF OPEN),0.172,0.0,0.012,,0,2.445,120960,24-eco-on-frozen-layout.rst
