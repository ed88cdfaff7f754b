run,level,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
part-1,pfp_part,3d170eb,detailed placement,-19.7,-22.9,-12.0,,,3121.6,23144,hold with ideal clocks
part-2,pfp_part,c7b620a,detailed placement,19.4,0,-11.9,,,3086,22653,hold with ideal clocks
part-2,pfp_part,c7b620a,clock tree,-39.2,-1187,-24.1,0,,3473,26121,trial global route parasitics; hold at the fast corner
top-1,pfp_top,8f0e9f3,detailed placement,-39.5,-236,-71.1,,,2539,16741,stand-in partition view; hold with ideal clocks
top-1,pfp_top,8f0e9f3,clock tree,3.1,0,14.9,,,3060,22766,stand-in partition view; 5258 hold buffers
top-1,pfp_top,8f0e9f3,global route,-370.6,-22702,1.5,0,,3266,25026,stand-in partition view; tree skew up to 400 ps
top-1,pfp_top,27bfb9b,detailed route,-367.0,-15030,,0,0,,,stand-in partition view; 0 router violations; extracted; setup over both corners from the stock final report
part-3,pfp_part,8499cb5,detailed placement,45.2,0,-11.6,,,3050.2,22178,Booth multipliers; hold with ideal clocks
part-3,pfp_part,8499cb5,clock tree,-47.8,-391.2,1.0,0,,3330.6,25069,Booth multipliers; trial global route parasitics
part-4,pfp_part,fc12613,detailed placement,33.1,0,-12.1,,,,,Booth and a local energy reciprocal copy; hold with ideal clocks
part-4,pfp_part,fc12613,clock tree,-17.6,-175.6,5.1,0,,,,trial global route parasitics
part-5,pfp_part,fc12613,global route,0.8,0,1.6,0,,3323.1,25152,main partition run
top-2,pfp_top,a98730f,detailed placement,-52.5,-625.0,-19.1,,,2547.5,16801,routed partition views; hold with ideal clocks
top-3,pfp_top,44f156d,detailed placement,-13.9,-55.8,11.8,,,,,partition views; merge stale test off the FIFO route; ideal clocks; placement parasitics; measured in sta on 3_place.odb with the slow libraries
top-2,pfp_top,89a4927,detailed placement,-13.9,-55.8,-18.8,,,2522.5,16641,second placement after the merge change (as top-3); under the tree and global route below; hold with ideal clocks
top-2,pfp_top,89a4927,clock tree,-1.2,-1.6,14.0,,,2972.0,21264,routed partition views; trunk and column taps; 3728 hold buffers
top-2,pfp_top,89a4927,global route,-118.8,-954.5,-23.1,0,,3122.3,22913,routed partition views; 1350 more hold buffers; frame controller tap 126 ps early on global routes
part-6,pfp_part,683d915,detailed placement,34.2,0,-12.1,,,3033.6,22104,grid of 2.64/2.7 um straps; scan_out buffers; slew and cap margins 20%; hold with ideal clocks
part-6,pfp_part,683d915,clock tree,-22.9,-106.4,0.1,0,,3319.5,25107,trial global route parasitics
part-6,pfp_part,683d915,global route,-1.3,-1.3,1.6,0,,3347.8,25290,fanout limit 50 split on placement estimates before global route; worst slew 255 ps
top-2,pfp_top,89a4927,detailed route,-31.7,-193.8,,,1,,,1 router violation (M4 spacing at the keep-out's west edge); 300704 um; setup from the stock final report on extracted parasitics; GDS merged with the partition GDS
part-6,pfp_part,683d915,detailed route,17.5,0,4.4,0,0,3347.8,25290,extracted; sign-off figures; drop 0.23% VDD and 0.28% VSS; slew 256 ps at most; 103510 um
top-2,pfp_top,15fba53,signoff (partial),-31.7,-1037,-55.7,0,1,,,partial signoff run on the routed top: setup SS, hold FF; port skew 108 ps; slew 444 ps on 88 pins; 1 M4 spacing marker at the keep-out
part-7,pfp_part,9f8c23f,detailed placement,26.9,0,-11.9,,,3027.1,22044,outline from the first routed pass (90.72 x 108.81 um core); hold with ideal clocks
part-7,pfp_part,9f8c23f,clock tree,-27.3,-335.3,2.4,0,,3308.3,24974,trial global route parasitics
part-7,pfp_part,9f8c23f,global route,-0.9,-0.9,10.0,0,,3338.9,25182,utilization 53.3% of cells and macros over the core
part-7,pfp_part,9f8c23f,detailed route,10.0,0,2.6,0,0,3338.9,25182,sign-off figures; utilization 53.6%; drop 0.30% VDD and 0.33% VSS; 102503 um
top-4,pfp_top,9222569,detailed placement,8.1,0,-20.8,,,,,partition run 7 views; ideal clocks; flow metrics
top-4,pfp_top,9222569,global route,-47.5,-77.9,14.7,0,,,,flow metrics after the stage's repair
top-4,pfp_top,9222569,detailed route,0.3,0,-31.2,,0,,,extracted in the ECO's first session; 59 slew violations; port registers 56.5 ps from the mean
top-4,pfp_top,33ec5b8,eco,19.6,0,2.8,,0,,,ECO reports after reroute and clock trim; 4 slew violations; port registers 8.4/14.4 ps from the mean
top-4,pfp_top,33ec5b8,signoff,22.4,0,2.8,0,0,3082.6,21869,whole run FAIL on drc (2872 markers) clocks (1 pin) electrical (4 pins and 1 port); IR 1.40%
part-8,pfp_part,9ae93a7,signoff,10.0,0,2.6,0,0,3338.9,25182,SIGNOFF PASS (29 checks); grid vias cut to 82 nm; views with input max_transition 100 ps
top-5,pfp_top,9ae93a7,signoff,-40.0,-59.4,2.8,0,0,2958.7,19577,FAIL slack (boundary uncertainty dropped the setup figure) and electrical (19 pins); drc and clocks clean; 1236 hold buffers
part-9,pfp_part,d74a5a3,signoff,10.0,0,2.6,0,0,3338.9,25182,clean-checkout make signoff; SIGNOFF PASS (27 checks); same layout as run 8
top-6,pfp_top,d74a5a3,eco,2.5,0,10.0,,0,,,ECO after repair on extracted wires (flow SDC); 0 slew violations
top-6,pfp_top,d74a5a3,signoff,-27.4,-173.7,-1.2,0,0,3010.0,20258,clean-checkout make signoff; FAIL slack after the ECO reroute; drc clocks electrical clean
part-eco-1,pfp_part,b5c21ad,signoff,9.0,0,7.7,0,0,3344.5,25251,late kit ECO on run 8; SIGNOFF PASS under the updated kit (29 checks); 22 AOI221x1 rebuilt
top-8,pfp_top,68bd276,eco,5.1,0,10.0,,0,,,clean-checkout run 2; ECO after clock route trim and repair on extracted wires (flow SDC)
top-8,pfp_top,a49358e,eco route,-13.9,-78.4,1.2,,0,,,clean-checkout run 2; after the route on first-closure guides (flow SDC; stages run by hand)
part-eco-2,pfp_part,e803587,signoff,9.0,0,7.7,0,0,3344.5,25251,clean-checkout run 2; SIGNOFF PASS pfp_part_eco (28 checks); same figures as partition ECO 1
part-11,pfp_part,4bbdb85,signoff,10.0,0,2.6,0,0,3338.9,25182,clean-checkout run 3; SIGNOFF PASS (27 checks) and --release PASS; same figures as runs 8 to 10
part-eco-3,pfp_part,4bbdb85,signoff,9.0,0,7.7,0,0,3344.5,25251,clean-checkout run 3; SIGNOFF PASS pfp_part_eco (28 checks) and --release PASS; same figures as partition ECO 1 and 2
top-9,pfp_top,f612aeb,eco,9.6,0,10.0,,0,,,clean-checkout run 3; trunk spacing rule; ECO after repair on estimates (785 buffers in 760 nets from the repeater spacing; flow SDC)
top-9,pfp_top,f612aeb,signoff,-39.6,-39.6,4.4,0,0,3019.6,20109,clean-checkout run 3; FAIL slack at one endpoint (u_settings_xfer/cfg_data[0] to u_part7); 27 other checks pass
top-eco-1,pfp_top,c4ed7a4,signoff,-42.8,-141.4,10.2,0,0,3039.1,20331,clean-checkout run 3; late kit ECO on top run 9; FAIL slack and clocks (TT clock pin slew 60.03 ps); 0 banned; floorplan unchanged
top-9-trial,pfp_top,c4ed7a4+,eco report,16.0,0,6.5,,0,,,eco.tcl of the commit after c4ed7a4 run by hand on run 9's clock-routed database: no repeater spacing (152 buffers in 139 nets; +16.6 ps at repair; -5.9 ps after the route); 3 flavour swaps after the route; flow SDC
part-12,pfp_part,813f4f8,signoff,10.0,0,2.6,0,0,3338.9,25182,clean-checkout run 4; SIGNOFF PASS (27 checks) and --release PASS (28); same figures as runs 8 to 11
part-eco-4,pfp_part,813f4f8,signoff,9.0,0,7.7,0,0,3344.5,25251,clean-checkout run 4; SIGNOFF PASS pfp_part_eco (28 checks) and --release PASS (29); same figures as partition ECO 1 to 3
top-10,pfp_top,813f4f8,eco,13.8,0,6.3,,0,,,clean-checkout run 4; clock leaf driver centred (worst clock pin 61.6 to 39.6 ps SS); route -4.1 ps; 3 flavour swaps +12.0 ps; one slew net mended with a buffer and routed again; flow SDC
top-10,pfp_top,813f4f8,signoff,17.5,0,5.6,0,0,2965.3,19489,clean-checkout run 4; SIGNOFF PASS (28 checks) and --release PASS (29); flat timing passes
top-eco-2,pfp_top,813f4f8,signoff,7.7,0,9.6,0,15990,,19658,clean-checkout run 4; late kit ECO on top run 10; FAIL electrical (2 pins 337.8 and 322.6 ps) and routing/drc/lvs (router patches lost to extraction in the flavour stage); 0 banned; floorplan unchanged; flat timing passes
top-eco-2-trial,pfp_top,99bbc1a,signoff,7.7,0,9.6,0,0,,19658,flavour stage split into extraction and swap sessions, run by hand on top ECO 2's routed database; routing lvs drc frozen slack clocks pass; electrical fails on the same 2 pins
part-12,pfp_part,ee81d61,floorplan,161.7,,-18.6,,,,22826,clean-checkout run 4; ORFS stage metrics, flow SDC
part-12,pfp_part,ee81d61,global placement,36.6,,-15.8,,,,23303,clean-checkout run 4; ORFS stage metrics, flow SDC
part-12,pfp_part,ee81d61,placement repair,28.8,,-12.0,,,,23303,clean-checkout run 4; ORFS stage metrics, flow SDC
part-12,pfp_part,ee81d61,detailed placement,26.9,,-11.9,,,,23303,clean-checkout run 4; ORFS stage metrics, flow SDC
part-12,pfp_part,ee81d61,clock tree,-121.4,,-341.8,,,,23904,clean-checkout run 4; ORFS stage metrics, flow SDC; before the post-tree repair (SKIP_CTS_REPAIR_TIMING)
part-12,pfp_part,ee81d61,global route,-3.4,,10.0,,,,26441,clean-checkout run 4; ORFS stage metrics, flow SDC
part-12,pfp_part,ee81d61,final report,10.0,,-0.0,,,,26441,clean-checkout run 4; ORFS stage metrics, flow SDC (sign-off: hold +2.6 ps at FF)
part-13,pfp_part,c6e394b,floorplan,161.7,,-18.6,,,,22826,clean-checkout run 5; ORFS stage metrics, flow SDC
part-13,pfp_part,c6e394b,global placement,36.6,,-15.8,,,,23303,clean-checkout run 5; ORFS stage metrics, flow SDC
part-13,pfp_part,c6e394b,placement repair,28.8,,-12.0,,,,23303,clean-checkout run 5; ORFS stage metrics, flow SDC
part-13,pfp_part,c6e394b,detailed placement,26.9,,-11.9,,,,23303,clean-checkout run 5; ORFS stage metrics, flow SDC
part-13,pfp_part,c6e394b,clock tree,-121.4,,-341.8,,,,23904,clean-checkout run 5; ORFS stage metrics, flow SDC; before the post-tree repair (SKIP_CTS_REPAIR_TIMING)
part-13,pfp_part,c6e394b,global route,-3.4,,10.0,,,,26441,clean-checkout run 5; ORFS stage metrics, flow SDC
part-13,pfp_part,c6e394b,final report,10.0,,-0.0,,,,26441,clean-checkout run 5; ORFS stage metrics, flow SDC
top-11,pfp_top,c6e394b,floorplan,344.7,,-39.0,,,,15752,clean-checkout run 5; ORFS stage metrics, flow SDC
top-11,pfp_top,c6e394b,global placement,-22.8,,-32.6,,,,28110,clean-checkout run 5; ORFS stage metrics, flow SDC
top-11,pfp_top,c6e394b,placement repair,-22.8,,-32.6,,,,28172,clean-checkout run 5; ORFS stage metrics, flow SDC
top-11,pfp_top,c6e394b,detailed placement,-20.0,,-32.6,,,,28172,clean-checkout run 5; ORFS stage metrics, flow SDC
top-11,pfp_top,c6e394b,clock tree,-749.2,,-592.6,,,,28810,clean-checkout run 5; ORFS stage metrics, flow SDC; before the post-tree repair (SKIP_CTS_REPAIR_TIMING)
top-11,pfp_top,c6e394b,global route,-185.3,,9.4,,,,30887,clean-checkout run 5; ORFS stage metrics, flow SDC
top-11,pfp_top,c6e394b,final report,13.8,,4.0,,,,30629,clean-checkout run 5; ORFS stage metrics, flow SDC
part-13,pfp_part,c6e394b,signoff,10.0,0,2.6,0,0,3338.9,25182,clean-checkout run 5; SIGNOFF PASS (27 checks) and --release PASS (28); same figures as runs 8 to 12
part-eco-5,pfp_part,88b2cd7,signoff,9.0,0,7.7,0,0,3344.5,25251,clean-checkout run 5; SIGNOFF PASS pfp_part_eco (28 checks) and --release PASS (29); same figures as partition ECO 1 to 4
top-11,pfp_top,c6e394b,eco,13.8,0,6.3,,0,,,clean-checkout run 5; same ECO log lines as top run 10; flow SDC
top-11,pfp_top,c6e394b,signoff,17.5,0,5.6,0,0,2965.3,19489,clean-checkout run 5; SIGNOFF PASS (28 checks) and --release PASS (29); flat timing passes; same figures as top run 10
top-eco-3,pfp_top,88b2cd7,flavour,7.7,0,8.6,,,,,clean-checkout run 5; late kit ECO on top run 11; route -8.7 ps and 2 slew pins; 5 flavour swaps; flow SDC
top-eco-3,pfp_top,88b2cd7,mend,8.2,0,6.6,,,,,clean-checkout run 5; 2 buffers at route midpoints (place5448/A and wire7476/A); changed nets routed again; 0 slew; flow SDC
top-eco-3,pfp_top,88b2cd7,signoff,8.2,0,9.2,0,0,2995.1,19660,clean-checkout run 5; SIGNOFF PASS pfp_top_eco (29 checks) and --release PASS (30); 0 banned; floorplan unchanged; flat timing passes
part-14,pfp_part,4e9ae41,signoff,10.0,0,2.6,0,0,3338.9,25182,clean-checkout rebuild 6 (no lock beside the clone); SIGNOFF PASS (28 checks) and --release PASS (28) against release 1.0's record; same figures as partition run 13
part-eco-6,pfp_part,4e9ae41,signoff,9.0,0,7.7,0,0,3344.5,25251,clean-checkout rebuild 6; SIGNOFF PASS pfp_part_eco (29 checks); same figures as partition ECO 5
top-12,pfp_top,4e9ae41,signoff,17.5,0,5.6,0,0,2965.3,19489,clean-checkout rebuild 6; SIGNOFF PASS (29 checks); same figures as top run 11
fix-1,pfp_top,bd10772,route,,,,,0,,,trial of make eco-fix on top run 12's 5_route.odb (not a release database); 141 cells copied and 174 removed; route 0 violations
fix-1,pfp_top,bd10772,flavour,-33.0,,,,,,,trial; scan_in[17] into u_part4 (the raw route's path); worst path through a fix cell +281 ps; mend's route out of memory beside another route
top-eco-4,pfp_top,4e9ae41,signoff,8.2,0,9.2,0,0,2995.1,19660,clean-checkout rebuild 6; late kit ECO on top run 12; SIGNOFF PASS pfp_top_eco (30 checks; no lock beside the clone); same figures as top ECO 3; SLVT 20.7%; routed targets pass
fix-2,pfp_top,302171e,repair,8.2,0,10.0,,,,,make eco-fix through repair on top ECO 4 (rebuild of top ECO 3); 104 endpoints; 141 cells copied; 175 removed; 78 cells added resized or moved by repair; flow SDC
fix-2,pfp_top,302171e,route,,,,,0,,,make eco-fix-route on top ECO 4; 33 min at 8 threads; 0 router violations; flavour, mend, final and sign-off not run
fix-3,pfp_top,6a94cfc,route,,,,,0,,,make eco-fix-changes on top ECO 4; every stage again from the cone after the chains fix; same log lines as fix-2; route 34.5 min and 18.7 GB peak at 8 threads
fix-3,pfp_top,6a94cfc,flavour,7.5,0,9.3,,,,,5 cells changed flavour; 0 slew; mend found no pin to mend
fix-3,pfp_top,6a94cfc,sign-off,7.5,,9.6,,0,3008.0,19703,SIGNOFF PASS pfp_top_fix 31 checks with --record; hold +17.4 SS +18.4 TT +9.6 FF; frozen 218 added 175 removed 4 resized 0 moved
release-1.1-pfp_part,pfp_part,3d85d91,sign-off,10.0,,2.6,,0,3338.9,25182,release run of 1.1; kept stages of 904e1a8; SIGNOFF PASS --release 29 checks
release-1.1-pfp_part_eco,pfp_part,3d85d91,sign-off,9.0,,7.7,,0,3344.5,25251,release run of 1.1; kept stages of 904e1a8; SIGNOFF PASS --release 30 checks
release-1.1-pfp_top,pfp_top,3d85d91,sign-off,17.5,,5.6,,0,2965.3,19489,release run of 1.1; top first closure built again from synthesis; DEF equal to the first invocation; SIGNOFF PASS --release 30 checks
release-1.1-pfp_top_eco,pfp_top,3d85d91,sign-off,8.2,,9.2,,0,2995.1,19660,release run of 1.1; late kit ECO built again; DEF equal to top ECO 4; SIGNOFF PASS --release 31 checks
release-1.1-pfp_top_fix,pfp_top,3d85d91,sign-off,7.5,,9.6,,0,3008.0,19703,release run of 1.1; fix ECO built again; DEF equal to fix run 3; SIGNOFF PASS --release 32 checks; exit status 0
grade-trial,pfp_part,dd262bc,detailed placement,2.5,0,-12.2,,,3056.4,22386,909 ps on the updated kit; hold with ideal clocks
grade-trial,pfp_part,dd262bc,global route,-3.2,-5.2,10.0,0,,3373.1,25550,fanout split at 50; nine pins of one net at 327 to 337 ps of slew
grade-trial,pfp_top,dd262bc,detailed placement,-106.2,-1850.1,-34.1,,,2558.5,17099,release 1.1 post-ECO partition views; count FIFOs outside the hub; fast-corner hold with ideal clocks
grade-trial,pfp_top,9e9c343,detailed placement,-14.1,-29.2,-34.1,,,2538.0,16970,FIFOs in the hub (design review H7); fast-corner hold with ideal clocks
grade-trial,pfp_top,9e9c343,global route,-193.3,-743.9,-26.2,0,,2946.8,19459,release 1.1 post-ECO partition views; scan_in[19] to u_part4 at 1342 ps of slew
grade-1,pfp_part,9e9c343,global route,-1.4,-2.8,10.0,0,,3386.5,25714,fanout split at 32; no slew or capacitance violation
grade-1,pfp_part,9e9c343,sign-off,10.7,0,5.7,0,0,3386.5,25714,SIGNOFF PASS pfp_part_1100 28 checks with --record; route 0 violations in 27:55
grade-1,pfp_top,9e9c343,global route,-82.6,-154.0,10.1,0,,,,repair log; two endpoints, scan inputs of u_part4
grade-1,pfp_top,9e9c343,detailed route,-65.8,-164.1,0.0,0,0,,,after the ECO's repair and route, extracted
grade-1,pfp_top,9e9c343,final,-23.2,-105.1,-0.6,0,0,2950.6,19319,mend stage run again with the fix of H8; six endpoints failing
grade-2,pfp_top,8a03d64,global route,-184.5,-456.0,10.0,0,,,,repair log; four endpoints, scan inputs of u_part4
grade-2,pfp_top,8a03d64,detailed route,-89.0,,0.0,0,0,,,after the ECO's repair and route, extracted; only three scan inputs of u_part4 fail
grade-trial,pfp_top,d5131c9,global route,-19.9,-37.3,10.0,0,,3042.9,19779,scan port feeds; repair log, two endpoints
grade-trial,pfp_top,0342df1,global route,-16.8,-18.4,10.0,0,,3083.6,19816,feeds and frame event stages; repair log, two endpoints
grade-2,pfp_top,8a03d64,eco,-52.3,,-3.8,0,0,,,ECO's last session after the mend route
grade-release-2,pfp_part,f0e5fb1,signoff,13.3,0,4.2,,0,3370.1,25580,SIGNOFF PASS with --release
grade-release-2,pfp_top,f0e5fb1,signoff,28.2,0,4.4,,0,3101.1,19820,29 checks passed; record failed (no row before the run)
grade-3,pfp_part,dbe9fa6,signoff,14.6,0,5.3,,0,3397.8,25797,SIGNOFF PASS with --record at 909 ps
grade-3,pfp_top,dbe9fa6,signoff,29.4,0,10.2,,0,3395.7,21689,SIGNOFF PASS with --record at 909 ps; grade-floorplan-check failed on the top grid
grade-3,pfp_part,dbe9fa6,signoff,45.8,0,5.3,,0,3397.8,25797,SIGNOFF PASS with --record at 952 ps, same die
grade-3,pfp_top,dbe9fa6,signoff,72.4,0,10.2,,0,3395.7,21689,SIGNOFF PASS with --record at 952 ps, same die
grade-4,pfp_part,d3154fb,signoff,14.6,0,5.3,,0,3397.8,25797,SIGNOFF PASS with --release at 909 ps
grade-4,pfp_top,d3154fb,signoff,23.5,0,8.7,,0,3390.8,21675,SIGNOFF PASS with --release at 909 ps; every own check passed
grade-4,pfp_part,d3154fb,signoff,45.8,0,5.3,,0,3397.8,25797,SIGNOFF PASS with --release at 952 ps, same die
grade-4,pfp_top,d3154fb,signoff,57.5,0,8.7,,0,3390.8,21675,SIGNOFF PASS with --release at 952 ps, same die; every own check passed
