run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
tile_synth_q2,lpm_tile,synth,,,,,,1575,10893,428b6ae+,QUEUE_DEPTH 2; standard-cell area; cells include the 8 macros
tile_synth_q4,lpm_tile,synth,,,,,,2141,14823,428b6ae+,QUEUE_DEPTH 4
tile_synth_q8,lpm_tile,synth,,,,,,3303,22390,428b6ae+,QUEUE_DEPTH 8; chosen
tile_floorplan_1,lpm_tile,floorplan,,,,,,,,pre-428b6ae,failed in the scan swap (ODB-0045 swapMaster); flops now replaced by instance
tile_place_1,lpm_tile,place,-85.2,-33802,-3.2,,,14915,21798,pre-428b6ae,scan_en timed at 1 GHz with slew repair only; WC ideal clocks; hold before repair
tile_place_2,lpm_tile,place,1.0,0,-3.2,,,14920,21808,pre-428b6ae,setup repair after stitching; CTS then missed setup by 67 ps and hold repair hit RSZ-0060
tile_place_3,lpm_tile,place,76.7,0,-3.2,,,14902,21695,428b6ae+,scan_en held 0 in func; chains ordered by clock branch; hold margin 6 ps
tile_place_4,lpm_tile,place,76.7,0,-3.2,,,14902,21695,428b6ae+,final scripts; supply pins connected; tile-check passes
tile_early_4,lpm_tile,early signoff,,,,,,,21695,428b6ae+,SIGNOFF PARTIAL; lock placement exceptions constrained sdc pass; on tile_place_4
tile_cts_3,lpm_tile,cts,2.2,0,6.0,,,15047,,428b6ae+,after the post-tree repair; placement parasitics; 2302 hold buffers
tile_grt_3,lpm_tile,global route,-14.5,-29.5,,0,,15272,,428b6ae+,530 more hold buffers; no hold violation
tile_drt_3,lpm_tile,detailed route,,,,,18373,,,428b6ae+,stopped in the second iteration after 54 min; DRC is the first iteration's count
top_synth_1,lpm_top,synth,,,,,,12500,50244,428b6ae+,8 contexts per group; tile as a black box
top_place_1,lpm_top,place,-166.0,-40190,-1.5,,,,51929,428b6ae+,no setup repair before the tree; buffer chain on the arbiter rotation register
top_cts_1,lpm_top,cts,,,,,,,,428b6ae+,stock tree; tile clock pins at 0.89 to 2.30 ns; repair stuck at -1730 ps; stopped
top_place_3,lpm_top,place,-8.5,-28.6,-1.2,,,,51644,c20d4de+,setup repair in the detailed-placement hook
tile_place_5,lpm_tile,place,68.9,0,,,,14948,22094,932ac6f,PLACE_DENSITY 0.42 and own lane pins on the south edge; scan_en tree of 130 buffers; WC ideal clocks
tile_cts_5,lpm_tile,cts,1.7,0,5.7,,,15097,,932ac6f,placement parasitics after the post-tree repair; 3778 hold buffers; insertion 464 ps and skew 116 ps at WC
tile_grt_5,lpm_tile,global route,-11.9,-20.5,,0,,15449,,932ac6f,M2 adjustment 0.45; no overflow at 31% usage; 210 more hold buffers; two clock-gate enables still miss
top_synth_3,lpm_top,synth,,,,,,,50190,932ac6f,with the reset registers and the DRAIN tracker
top_place_4,lpm_top,place,-5.6,-72.2,-1.2,,,,51861,932ac6f,on the placed tile's views; 1.4% SLVT; scan_en tree nets renamed after placement
tile_drt_5,lpm_tile,detailed route,,,,,0,,,932ac6f,converged in 7 iterations and 1 h 54 min on 8 threads (13610 2841 2231 117 7 4 4 0)
tile_final_5,lpm_tile,final,-153.8,-33107,,,,15449,27439,932ac6f,flow's final report on the extracted layout; GDS merged with the SRAM models empty
top_cts_4,lpm_top,cts,,,,,,,,e85ada8,planned tree on tile views from the globally routed tile; tile pins 457 to 474 ps ahead of the register mean at WC against 464.4 ps
targets_1,both,targets,,,,,,,,45c4ce3,tile 6_final and top 3_place; geometry and SLVT pass; cross-level clock edge fails as the top has no tree; tile insertion 427.3 ps at WC
signoff_tile_1,lpm_tile,sign-off,-153.8,-33110,-7.0,,0,4112,27439,45c4ce3,whole run; SIGNOFF FAIL; 21 checks pass; fails slack electrical clocks parasitics power ir; runs/signoff_tile_1.rst
flat_timing_1,both,flat timing,-167.4,,-20.5,,,,,45c4ce3,placed top without tree or SPEF and routed tile; FAIL for want of the top's parasitics; figures inside the tiles
signoff_tile_2,lpm_tile,sign-off,-153.8,-33110,-7.0,,,,,45c4ce3,parasitics slack electrical clocks power ir after renaming four scan buffers in place; parasitics and power pass; IR drop VDD 1.39% against 1.0%; 50.3 mW
scan_shift_2,both,scan shift,,,,,,,,34fa84e,"SCAN PASS: tile 4 chains of 997 and 998 on its final netlist; top 24 chains (16 tile chains of 997 and 998, 7 top core chains of 1423 and 1424, one reg_clk chain of 231) on the placed top with the routed tile"
ci_trial_2,both,ci,,,,,,,,d96dd2c,make ci on a clean clone with an empty HOME: 8 passed 0 failed in 1255 s
tile_eco_1,lpm_tile,eco trial,9.1,0,4.0,,,,,34fa84e,repair of the routed tile on extracted parasitics; estimates after repair; detailed route stopped on DRT-1231 at a scan enable pin; no database written
top_cts_4b,lpm_top,cts,-76.9,-135.1,14.6,,,,59340,e85ada8,the planned tree's stage finished: setup misses on four tile scan inputs; hold met with 5452 hold buffers; 7200 s on 6 threads
targets_2,both,targets,,,,,,,169096,3c0f980,tile 6_final and top 4_cts with the tile views from its globally routed database; tile pins at 302 to 329 ps at WC; lane and response registers of both levels within 59.6 and 74.5 ps of their common mean at WC (own bar 30 ps); SLVT 1.37% over the design
ci_trial_3,both,ci,,,,,,,,126bc3b,make ci on a clean clone with an empty HOME: 8 passed 0 failed in 1246 s
tile_cts_5,lpm_tile,cts,22.4,,1.9,,,,29303,2750548,SRAM clock pins off the tree and M5 clock wires; 302.4 ps insertion at WC (was 464.4); SRAM leaves straight on the feed nets; estimates
tile_grt_5,lpm_tile,global route,-57.3,,-141.4,0,,,,2750548,first attempt: feed net stretched to the SRAM leaves; 185.7 ps of wire to one register leaf; 395 ps setup skew; stopped (runs/tile_build_3.rst)
tile_cts_6,lpm_tile,cts,22.4,,4.0,,,,,2750548,SRAM leaves behind a tap beside the feed driver
tile_grt_6,lpm_tile,global route,-53.8,-497.3,5.5,0,,,,2750548,381 hold buffers; worst path from an SRAM clocked about 110 ps after its neighbours
top_place_5,lpm_top,place,-5.0,-83.1,-1.2,,,,51858,2750548,on the ideal-clock view of the placed tile (runs/top_tile_views.rst); 1.2% SLVT; two earlier starts on the tile's post-tree view stopped
top_cts_5,lpm_top,cts,-27.3,-29.0,14.1,,,,,2750548,planned tree on the tile's 302.4 ps view; register mean 588.4 ps at WC (was 741.2); 5447 hold buffers; 5520 s on 6 threads
ci_trial_4,both,ci,,,,,,,,f3eaec4,make ci on a clean clone with an empty HOME beside the tile's detailed route and the top's global route: 8 passed 0 failed in 1855 s; mutants top 27/30 17/20 and tile 30/30 20/20
top_grt_1,lpm_top,global route,,,,36,,,,3bb3704,adjustments 0.45/0.30/0.25; 30 cells still over after round 20; stopped (runs/top_route_1.rst)
top_grt_map_1,lpm_top,global route map,,,,32,,,,3fea339,five rounds with 0.15 on M4 to M7 and no repair; channels mean 48.7/42.2/49.2%; overflow only in the top's logic at x 293.6 and 304.4 um
top_grt_2,lpm_top,global route,,,,0,,,,58e8f5c,0.15 on M4 to M7: overflow cleared by round 11; 991723 um; repair_design 195 buffers; stage still in timing repair at the session's end (runs/top_route_1.rst)
tile_drt_6,lpm_tile,detailed route,,,,,0,,,2750548,no violation after six iterations in 2 h 25 min beside other runs (14011/2912/2267/70/9/9/0); no antenna violation
signoff_tile_3,lpm_tile,signoff (slack clocks electrical),-48.2,-413.3,-14.5,,,,,0805609+,second build before its repair stage; 12 setup and 12 hold endpoints; 31 slew pins; clock port skew met; clock slew 177.4 ps at TT on 13 pins; other checks not run
ci_trial_5,both,ci,,,,,,,,d54dd58,make ci on a clean clone with an empty HOME beside the tile's final stage and the top's global route: 8 passed 0 failed in 1545 s
top_grt_3,lpm_top,global route,0.4,0.0,15.0,0,,,60464,a616318,on top_cts_5; repair on the worst 5% of failing endpoints (TNS_END_PERCENT=5): setup -136.3 ps on 809 endpoints to +0.4 ps in 1200 rounds (1198 resized of which 957 to SLVT; 164 buffers); hold -20.9 to +15.0 ps with 282 buffers; 7199 s on 6 threads; estimates
tile_eco_2,lpm_tile,eco repair,-3.4,-7.5,,,0,,,0b2a87b,make tile-eco on 8 threads: 8 clock drivers upsized; 85 slew buffers; setup 14 endpoints to +13.3 ps and hold 26 buffers on the parasitics read at the start; 4360 nets routed again in eight iterations (15986 to 0); 2 h 10 min; database written after extraction and so without the router's patches (runs/tile_eco_2.rst); WNS and TNS from the flow's final report
tile_abstract_2,lpm_tile,views,,,,,,,,0b2a87b,make tile-abstract on the eco variant: one corner a run; clock insertion 288.8 ps at WC to the mean of 3990 registers on the extracted database
signoff_tile_4,lpm_tile,signoff,-3.4,-7.5,-50.7,,,4226.3,,14e98d2,whole run on the eco variant: SIGNOFF FAIL; failed routing (patches lost) drc lvs (2 M2 wires missing from the GDS) record; open slack clocks electrical; IR drop VDD now within the tile's share; power 50.1 mW; hold -50.7 ps at FF on 27 endpoints (runs/tile_eco_2.rst)
scan_shift_tile_2,lpm_tile,scan flush,,,,,,,,14e98d2,make scan-shift-tile on the eco variant's 6_final.v: SCAN PASS 4 chains of 997 and 998 flops; 4138 bits compared
top_drt_3,lpm_top,detailed route,,,,,,,,a616318,first start on 6 threads beside the tile's sign-off; stopped in its first iteration at 60% (12782 violations) and started again on 12 threads as top_drt_4
ci_trial_6,both,ci,,,,,,,,d1a08c7,make ci on a clean clone with an empty HOME beside the top's detailed route on 12 threads: 8 passed 0 failed in 2872 s
top_drt_4,lpm_top,detailed route,,,,,0,,,a616318,12 threads: no violation after six iterations (27202/5758/4811/163/13/0) in 2 h 18 min; 863372 um and 827025 vias; peak 31 GB; on the run-time abstract of the tile after its first tree (runs/top_route_1.rst)
top_final_2,lpm_top,final,,,,,,,60472,a616318+,"do-finish and do-gds on the routed top with the repaired tile's GDS merged; the first attempt stopped in the final report's drop analysis (PSM-0021, M8 and M9 without resistance) and flow/lpm_top/final_report_rc.tcl gives them one; the flow's own drop report then read 43.4% worst and 5.5% average on VDD at WC with its default supply points (not read further)"
flat_timing_2,both,flat timing,-85.9,,-15.8,,,,,a616318+,make flat-timing on both routed levels: setup top to tiles -45.6 ps and tiles to top -28.8 ps at SS; hold tiles to top -15.8 ps (SS) and -9.0 ps (FF); inside the top -85.9 ps; FLAT TIMING FAIL (runs/flat_timing_1.rst)
signoff_top_1,lpm_top,signoff (slack clocks electrical),-85.9,-13370,-4.4,,,,,fc34e3d,routed top in both modes: setup 531 of 22726 endpoints inside the top; output setup -18.9 ps on 2 scan outputs; hold 2 endpoints at FF; slew 733 pins at SS (473.4 ps) and capacitance 35 pins (106.6 fF); the clocks group had not ended when the figures were landed
signoff_top_2,lpm_top,signoff (lvs routing),,,,,0,,,fc34e3d,routed top: routing 6 of 6 passed (863380 um); lvs fails on 1 short joining net1015 net1306 net1308 and reg_rdata[0]
tile_eco_3,lpm_tile,eco repair,-3.4,-7.5,-50.7,,0,,,500f73b+,make tile-eco on 8 threads with the corrected script (database written before extraction): first pass repeated tile_eco_2 cell for cell and routed 4360 nets in eight iterations (15986 to 0) in 2 h 33 min; its own extraction then read setup -3.36 ps and hold -50.68 ps; the second pass (196 hold buffers on 147 endpoints and 14 slew buffers; 4484 nets to route) was stopped at the start of its detailed route for time (runs/tile_eco_3.rst)
tile_final_eco_3,lpm_tile,final,,,,,,,,04d0407,do-finish and do-gds on the first pass's database (4 threads); views one corner a run and clock insertion: LEF and Liberty identical to tile_abstract_2 (288.8 ps insertion at WC); only the GDS differs
signoff_tile_5,lpm_tile,signoff,-3.4,-7.5,-50.7,,0,4226.3,,04d0407,whole run with --record on the eco variant of tile_eco_3: routing drc and lvs now clean and fail only on the pending rows they leave empty (rows since removed); IR and power pass (50.1 mW); open slack (setup -3.4 ps; hold -50.7 ps at FF) clocks (162.1 ps at TT on 5 pins) electrical (8 slew pins at FF); runs/signoff.csv renewed
scan_shift_top_3,lpm_top,scan flush,,,,,,,,500f73b,make scan-shift-top on the routed top's 6_final.v with the repaired tile's netlist in its four tiles: SCAN PASS 24 chains of 231 to 1424 flops; 26157 scan flops; 2904 steps; 43539 bits compared
signoff_top_3,lpm_top,signoff,-85.9,-13370,-4.4,,,9200.4,,500f73b,"first whole run on the routed top (both modes and every corner; 3 h 31 min on 4 jobs): SIGNOFF FAIL; failed gatesim (tile queue assertion before reset reaches the tiles) rtl (571 registers and 6 tile inputs) macros (tile cell from the view after the first tree) power and ir (workload runs reg_clk at 1.3 ns) drc (all failing markers inside the tiles, from the tile GDS without the router's patches) clocks (234.0 ps at TT on 40 pins) levels and record; open lvs slack electrical; 18 checks passed (runs/top_signoff_1.rst)"
macros_trial_1,lpm_top,signoff (macros),,,,,,,,04d0407,signoff --only macros on a trial copy of the routed top whose tiles take the routed tile's cell: fails while the earlier cell stays in the database and passes 11 of 11 once it and its library are removed (the method of flow/lpm_top/eco_tile_master.tcl)
tile_synth_assert_trial,lpm_tile,synth,,,,,,,,04d0407+,scratch synthesis of the tile with the queue assertion started at the first reset: its cell list differs from the built tile's; the unchanged RTL in a second scratch folder reproduced the built tile's cell list; the RTL change was not committed (runs/top_signoff_1.rst)
top_eco_1,lpm_top,eco repair,,,,,,,,04d0407,top repair stage run directly on 6 threads: band of 8 nets; 1 clock driver upsized; 116 slew buffers; setup repair on the worst 5% (627 endpoints) from -85.9 to -27.0 ps on the parasitics read at the start (1289 resized of which 1171 to SLVT); 437 hold buffers; 29025 nets to route; its detailed route reached 40% of its first iteration in 2 h 21 min (paused twice for memory beside the tile's runs) and was stopped for time
top_gds_3,lpm_top,final,,,,,,,,04d0407,do-gds on the routed top with the tile GDS of tile_final_eco_3 merged
signoff_top_4,lpm_top,signoff (slack power ir),-85.9,-13370,-4.4,,,,,04d0407,"--only slack,power,ir --record: slack as in signoff_top_3 (setup hold and period recorded in runs/signoff.csv); power and IR stopped on power.workload = ""test=workload"", which is neither plusargs nor a run's name"
signoff_top_5,lpm_top,signoff (drc lvs macros),,,,,,,,04d0407,on top_gds_3 (the routed top with the tile of tile_eco_3 merged): lvs the same one short and macros the same tile cell; drc stopped at 71 of 392 windows so that power IR and a CI trial could end before landing
ci_trial_7,both,ci,,,,,,,,69d7950,make ci on a clean clone with an empty HOME beside the top's power run and DRC: 8 passed 0 failed in 1684 s
signoff_top_6,lpm_top,signoff (power ir),,,,,,,,69d7950,"--only power,ir --record with power.workload = ""+test=workload"" (reg_clk at 4 ns): power passes at 236.4 mW with each tile at its own 50.1 mW (recorded); IR drop fails at VDD 8.61% (60.3 mV at u_tile_2) and VSS 7.11% (49.7 mV at u_tile_3) against 2%, static with ideal supplies on the 14 M9 straps of each rail"
signoff_top_7,lpm_top,signoff (drc),,,,,,,,e40d3bf,--only drc -j 14 on top_gds_3 with the machine otherwise idle: stopped after 180 of 392 windows in 43 min so that the records could land; no verdict
late_kit_1,both,late kit,,,,,,,,accfb23+,make late-kit: copy of the installed ASAP7 platform in build/late_kit/asap7; 38 banned cells marked dont_use in 24 Liberty files (XOR2xp5 XNOR2xp5 MAJIxp5 in R L SL and SRAM; 17 SL flip-flops; 9 SL multi-bit flip-flops); M2 to M5 coupling and fringe capacitance x1.12 on 1240 OpenRCX rule rows and in setRC.tcl; SL latches left in use
late_kit_case_1,both,late kit (bad input),,,,,,,,accfb23+,make late-kit-case on the made-up kit in tests/cases/late_kit_bad: status 1 and nothing written on a missing XNOR2xp5_ASAP7_75t_SL; no M4 capacitance table in the rules; no M5 in setRC.tcl
late_kit_count_1,both,late kit count,,,,,,,,accfb23+,make late-kit-count on copies of tile_final_eco_3 and top_final_2: tile 0 banned so the four tiles add 0; top 69 SLVT scan flip-flops (33 SDFHx1 32 SDFHx2 4 SDFHx3) first seen in 3_place.odb after the setup repair of flow/lpm_top/place_report.tcl
late_margin_tile_1,lpm_tile,late kit margin,-34.5,-216.6,-57.5,,,,,accfb23+,make late-kit-margin-tile on a copy of tile_final_eco_3 (2 threads): installed rules setup -3.4 ps on 4 endpoints and hold -50.7 ps at FF; late rules setup -34.5 ps on 16 and hold 13.9 ps at SS and -57.5 ps at FF on 51; largest endpoint loss 46.5 ps setup and 9.1 ps hold; slew misses 0 to 12 at SS (runs/late_kit_margin.rst)
late_margin_top_1,lpm_top,late kit margin,-116.0,-34665,-11.8,,,,,accfb23+,make late-kit-margin-top on a copy of top_final_2 with build/lpm_top/tile_view (installed capacitance in the tiles): installed rules setup -85.9 ps on 535 endpoints and hold -10.4 ps at FF; late rules setup -116.0 ps on 814 and hold 13.4 ps at SS and -11.8 ps at FF; largest endpoint loss 63.6 ps setup and 7.5 ps hold; slew misses 733 to 1121 and capacitance 35 to 91 at SS
late_margin_top_swap_1,lpm_top,late kit margin,-135.4,-42669,-11.8,,,,,accfb23+,make late-kit-margin-top-flops: late extraction with the 69 SLVT flip-flops swapped to LVT; setup -135.4 ps on 849 endpoints; hold within 2.1 ps; against the installed rules largest endpoint loss 69.6 ps
signoff_top_rtl,lpm_top,signoff (rtl),,,,,,,,accfb23,--only rtl -j 4 on top_final_2 (1700 s): the same 571 registers and 6 tile inputs as signoff_top_3 with an identical points file; diagnosed as three synthesis transformations the check cannot pair (step tables folded into ROMs with output registers; tile_reset_n reduced to one flop; u_regs_core.tile merged into bank[3:2]) (runs/top_rtl_check.rst)
mutants_top_2,lpm_top,signoff (bench mutants),,,,,,,,accfb23,"--only bench,mutants -j 4: bench 16 of 16; mutants 27 of 30 and 17 of 20 with the same six survivors; the three tile-instance survivors cannot be observed at the top's ports (port signatures identical with and without each in all 12 runs and a stress run) and stay listed (doc/design_review.rst)"
top_synth_units_1,lpm_top,synth (by unit),,,,,,7331,55196,accfb23+,flow synthesis with every module kept (SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE= and the top's synthesis dont-use list) on a copy of top_synth_3's canonicalized RTL; 10% over the flat 50190 (the same command flat reproduces it exactly); flip-flops 10213 against 10209; 4274 more inverters from flops driving module ports; contexts 39.7% and queues 22.5%; table by scripts/synth_units.py in the specification's size section
tile_synth_units_1,lpm_tile,synth (by unit),,,,,,3215,22436,accfb23+,the same on the current tile build's canonicalized RTL (QUEUE_DEPTH 8) whose flat synthesis gives 22532; flip-flops 3990 in both; bank queues 73.1%
drt_diag_1,lpm_tile,detailed route (iteration 0),,,,,14011,,,27bd6c1,router run again on a copy of tile_grt_6's database (6 threads) and stopped after its first iteration (48 min beside other runs): 6743 of 14011 violations on M2 (4752 end-of-line keep-outs); 1521559 V1 cuts in the region query from the M1-M2 rail joins (runs/tile_route_time.rst)
ecotest_1,lpm_tile,repair route trial,,,,,0,,,accfb23,copy of tile_eco_3's first-pass database: 40 cells resized and their 96 nets taken off; guides cleared on the 29449 nets that kept their wires; the router read 2432 guides (399810 in tile_eco_3) and found no violation but still swept the whole tile (20% of its first iteration in 9 min at 11 GB); stopped
ctstest_3,lpm_tile,cts trial,,,,,,,,accfb23+,tree step with the new SRAM branches and cloned gates on tile_place_5's placement: SRAM clock offsets -12.3 to +5.8 ps from the register mean (was +35.5 to +60.3 on tile_cts_5 measured the same way); word 0's gate split in two with 14.1 and 3.5 um average sink wire (48.1 before); 2547 hold buffers
tile_synth_9,lpm_tile,synth,,,,,,3596.6,22532,accfb23,queue check under ifndef SYNTHESIS: the netlist no longer carries the check's logic (22390 cells before); flops 3990; cell area with flops as scan flops
tile_place_6,lpm_tile,place,67.1,0,,,,15036,22856,63b519c,cells padded one site each side; outline at the fixed 219.51 x 128.52 um; 0.0% SLVT; placement estimates
tile_cts_7,lpm_tile,cts,29.4,,5.4,,,15190,,63b519c,SRAM branches: -41.1 to +4.9 ps from the register mean of 346.8 ps (SS estimates after repair); 19 clock gates split into 41; 687 hold endpoints and 2741 hold buffers (runs/tile_cts_balance.rst)
tile_grt_7,lpm_tile,global route,20.2,0,6.1,0,,,,63b519c,no overflow; M2 48.7% M3 40.4% M4 40.9% M5 11.3% M6 33.7%; 511 mm; global route 49 s (468 s in tile_grt_6); 46 hold buffers (381); repair_timing 79 s (1231 s); V1 cuts 158683 (1521559)
signoff_top_8,lpm_top,signoff (gatesim),,,,,,,,63b519c,--only gatesim -j 2 on top_final_2 with the tile's queue check waiting for the first reset: 24 of 25 items pass; the only failure is the pending row lpm_top:gatesim:* under which nothing fails any more (row removed)
top_rc_1,lpm_top,rc correlation,-71.9,,,,,,,63b519c,copies of top_final_2 and top_grt_3 (2 threads): sign-off's extraction against the global-route estimate on about 39000 signal nets; C extracted/estimated 0.89 to 1.23 by layer over the top and 1.05 to 1.33 in the middle of the top cell; the route stage's own database re-estimated reads -51.6 ps where its repair read +0.4 ps; with flow/lpm_top/layer_rc.tcl -71.9 ps against sign-off's -85.9 and mean error +1.7 ps on the 531 failing endpoints (runs/top_rc_correlation.rst)
top_synth_4,lpm_top,synth (trial),,,,,,,49847,63b519c+,scratch synthesis with -nordff and the kept tile reset and configuration flops (flow/lpm_top/synth_tiles.tcl): 10154 flops (10209 before); four tile_reset_n flops; not yet placed
top_grid_1,lpm_top,power grid trial,,,,,,,,a112785,"new top grid (M7 straps over the tiles at 1.344 um per rail with V6 arrays at 0.078 um; M8 1.6 um straps every 5.2 um per rail; core M5 pairs every 5.4 um; M5 over the next-hop SRAMs every 2.7 um) put on a copy of top_final_2 without routing again; sign-off --only power,ir: power 236.43 mW; IR VDD 1.02% (7.12 mV at u_tile_1) and VSS 1.20% (8.38 mV at u_tile_3) against 8.61% and 7.11%; --only grid passes; estimates on unrouted supply wiring (runs/top_grid_1.rst)"
top_early_2,lpm_top,signoff (early),,,,,,,,a112785+,--early on the scratch synthesis top_synth_4 with scan_en free in shift: lock exceptions constrained and sdc pass; the first attempt failed sdc on scan_en's shift budget of 0 ns (input_delay/shift max above 0) and scan_en now takes the key inputs' 400 ps in both modes
signoff_tile_6a,lpm_tile,signoff (sdc constrained slack),,,,,,,,7a71131,"--only sdc,constrained,slack on tile_final_eco_3 with scan_en free in shift: sdc and constrained pass; slack open only under the tile's pending rows; the new shift hold item is scan_en to response_valid/SE at -0.087 ps at SS"
ci_trial_8,both,ci,,,,,,,,f02b8c3,make ci on a clean clone with an empty HOME beside the tile's detailed route and two other runs: 8 passed 0 failed in 2068 s
tile_drt_7,lpm_tile,detailed route,,,,,0,,,63b519c,no violation after seven iterations in 1 h 26 min (10072/1397/908/23/1/1/0) on 8 threads beside a CI trial and two other runs; peak 11.5 GB (16.6 in tile_drt_6); 2 h 25 min and 14011/2912/2267/70/9/9/0 in tile_drt_6
handoff_tile_1,lpm_tile,hand-off,-3.36,,-50.68,,,,,7f4db94+,make -f flow/handoff.mk handoff-tile on copies of the eco variant of the second build (tile_eco_3): GDS LEF Liberty x3 netlist SPEF x3 (one extraction and identical) and func and shift SDC written by OpenSTA; both SDCs read alone in a fresh sta session with equal worst slack at SS TT FF; shift setup 2393.76 ps and hold 0.32 ps at SS; clk latency 288.8 ps at SS; 9 min 26 s
handoff_top_1,lpm_top,hand-off,-85.89,,-7.77,,,,,7f4db94+,make -f flow/handoff.mk handoff-top on copies of the base variant of the second build (top_final_2 and top_gds_3) with the tile views it was built with: views as the tile plus the top's own LEF (notch open from x 463.536 um) and Liberty one corner a run; both SDCs read alone with equal worst slack; shift setup -565.45 ps at SS on scan_en to u_regs_host.address_q[9]/SE (the 400 ps scan_en budget against the 1 ns crossing bound; the shift SDC now gives that path the whole shift cycle); clk latency 569.7 ps and reg_clk 335.8 ps at SS; 25 min 43 s
handoff_cases_1,lpm_tile,hand-off check,,,,,,,,7f4db94+,make -f flow/handoff.mk handoff-cases: the four bad SDCs in tests/cases/handoff_* each fail the hand-off check with their expected message (source line; read_sdc error; warning; setup -13.36 against -3.36 ps)
top_cts_trial_2,lpm_top,cts trial,-57.0,-10943,,,,,,9344548+,tree stage with the new top plan (reg_clk's free registers on a tree of their own; SRAM leaves from two levels up; leaf delay chains to the latest leaf; clock nets dont_touch before repair) on a copy of top_place_5 (tree only; the stage's setup repair stopped after 110 rounds): register mean 570.4 ps at WC; tile pins 281.8 and 299.1 ps below it against 288.8; SRAM pins 3 to 10 ps early (31 to 38 late before); clock slew 105.4 ps at TT on 8 pins (292.2 on 74); hold repair alone 4771 buffers (5712); 1324 BUFx4 in leaf chains on clk and 93 on reg_clk (runs/top_cts_plan_2.rst)
tile_final_6,lpm_tile,final,,,,,0,4128.8,,7ac1498,"fill and GDS of tile_drt_7 (base variant, before the repair stage); 447662 um of wire"
signoff_tile_6,lpm_tile,signoff (whole),17.4,,-38.1,,0,4128.8,22524,7ac1498,-D tile_final=base (third build before its repair stage) --record -j 8 in 31 min: 25 checks pass (routing DRC LVS equiv rtl crossings bench gatesim coverage mutants power ir grid placement macros sdc constrained goals); setup +17.4 ps; hold -0.9 ps at FF on 1 endpoint in func and -38.1 ps at SS on 11 in shift from scan_en; clock slew 97.3 ps at TT on 24 pins; IR VDD 0.65% and VSS 0.55%; power 49.95 mW; failed only on those and on two pending rows nothing fails under (removed)
ci_trial_9,both,ci,,,,,,,,7ac1498,make ci on a clean clone with an empty HOME beside the tile's sign-off: 8 passed 0 failed in 1409 s
ci_trial_10,both,ci,,,,,,,,8d9c190,make ci on a clean clone with an empty HOME after the tile's flow constraint change for scan_en: 8 passed 0 failed in 1233 s
top_seed_1,lpm_top,place (trial),-58.4,-2301.0,-0.1,,,,51580,6ccf529+,scratch placement (6 threads) with 786 search registers held at x 295-340 y 100-140 um during global placement; setup before repair -166.3 ps on 469 endpoints; after repair -55.8 ps at u_tile_2/scan_in[1] (1444 ps slew on an unbuffered net; the tile views carry no slew limit); 43 SLVT flops swapped back to LVT after repair took TNS from -83.6 to -2301 ps (runs/top_place_seed.rst)
top_seed_2,lpm_top,place (trial),-5.3,-54.8,-0.1,,,,52741,958750e,as top_seed_1 with set_max_transition 320 on the design (repair_design buffered 1013 nets) and a second repair pass without Vt swaps after the flops go back to LVT; first pass met (+0.1 ps) and the second +0.05 ps before legalization; 0.6% SLVT; scan_en to the reg_clk registers +65.3 ps; HPWL 640701 um
top_noseed_2,lpm_top,place (trial),-22.7,-369.5,0.0,,,,52789,958750e,"top_seed_2 without the seed (PRE_GLOBAL_PLACE_TCL empty, 4 threads): setup before repair -334.7 ps on 929 endpoints; 89 flops swapped back; 1.4% SLVT; HPWL 640493 um"
top_place_6,lpm_top,place,-5.3,-54.8,-0.1,,,,52741,e2f7b29,build/lpm_top on the run-time views of the fourth tile build (6 threads); identical to top_seed_2; superseded by top_place_7 after the func constraints' scan_en change
top_cts_trial_3,lpm_top,cts trial (stopped),-609.2,-119647,,,,,,e2f7b29,tree stage on a copy of top_seed_2 with the run-time view of the tile after its tree (insertion 367.7 ps at WC; 4 threads): register mean 634.0 ps at WC; repair started at -609.2 ps on scan_en to u_regs_host.address_q[6]/SE (618 endpoints) and stopped after 312 rounds with ODB-0370 on the SE pin of the dont_touch clock gate u_regs_host.g_stage[3].u_gate.u_icg; the crossing bound from clk to reg_clk counts from clk's source edge while scan_en's budget counts from the clk registers' mean arrival
top_early_3,lpm_top,signoff (early trial),,,,,,,,e2f7b29+,--early on top_seed_2's placed database with a trial shift SDC that took scan_en into the reg_clk chain against reg_clk and cut its crossings: constrained fails (clk to reg_clk: no bound on 235 paths; reg_clk to clk: 10003); the trial SDC was not kept
tile_build_4,lpm_tile,final,17.36,0,-0.90,0,0,,,5898d8b,"make tile-final from an empty build folder on 8 threads at the third build's inputs: every figure repeats the third build (tile_cts_7 2741 hold buffers; tile_drt_7 10072/1397/908/23/1/1/0 and 447662 um; setup +17.36 and hold -0.90 ps in the final report); wall times synthesis 1.5 min, floorplan 1 min, placement 6 min, tree 5 min, global route 5 min, detailed route 1 h 22 min, fill and report 5 min"
top_place_7,lpm_top,place,-5.3,-59.9,-0.1,,,,52737,78dde09,"build/lpm_top after the func constraints leave scan_en's setup to shift (6 threads, 20 min with synthesis); superseded by top_place_8 for the tile LEF's implant obstructions"
tile_eco_4,lpm_tile,repair stage (stopped),,,,,323,,,5898d8b,"first pass on tile_build_4 (8 threads): 3 registers moved to leaf nets, 11 clock drivers resized, 134 new or resized cells, wires of 125 nets taken off; detailed route 3464/442/376/323/323/323 violations (M1 spacing 120, M2 spacing 190) and stopped in its seventh iteration after 1 h 30 min (runs/tile_eco_4.rst)"
tile_eco_5,lpm_tile,repair stage (stopped),,,,,3379,,,9422f1b,as tile_eco_4 with the flow's cell padding set before legalization: first iteration 3379 violations with 119 M1 and 255 M2 spacing; stopped in the second iteration
top_cts_trial_4,lpm_top,cts trial (stopped),-110.1,-378.8,-49.95,,,,,34628b7,"tree stage on a copy of top_place_8 with the run-time view of the tile after its tree (insertion 367.7 ps at WC against 288.8 routed; 4 threads): register mean 634.0 ps at WC, latest tile pin 278.4 ps; setup repair took 386 failing endpoints from -154.0 ps to -110.1 ps on scan_out[1] with 9 left (the tile's scan outputs through the top to the south edge, against the 500 ps output budget); hold repair started at -75.2 ps on 2474 endpoints (scan inputs of the ingress slots) and was stopped after 2200 rounds and 2251 buffers at -49.95 ps, no longer improving; the stand-in view's insertion is 79 ps above the routed tile's"
tile_eco_6,lpm_tile,repair stage (stopped),,,,,927,,,93cfa24,"as tile_eco_5 with the nets of every cell within 0.3 um of a changed cell routed again (1618 more nets, 1743 in all): detailed route 11608, 927 and 635 violations after three iterations (25, 25 and 14 min), with 105, 103 and 103 M1 spacing and 168 M2 spacing after the third; stopped in its fourth iteration for lack of time; the cause of the M1 violations is not found"
late_eco_trial_1,lpm_tile,late ECO (trial),-6.59,-12.76,,,,,,6ccf529+,"the late kit's ECO stage before it was committed, on a copy of the third build's routed tile (which holds no banned cell) with banned cells seeded: 47 instances swapped; on the late extraction setup -6.59 ps and hold +0.80 ps before repair; repair took hold from -23.9 to +6.0 ps on its own estimate and moved 267 cells; its detailed route needed more than 8 GB and about 40 min a pass on 3 threads and was stopped; fill and GDS on the late kit without that route gave WNS -6.59 ps, TNS -12.76 ps in 3 min 17 s; the own checks on that database: 0 banned, 26696 of 26696 standard cells in place, SLVT 0.83%"
top_place_9,lpm_top,place,-5.3,-59.9,-0.1,,,,52737,c06fe44,build/lpm_top from an empty build folder on the run-time view of the placed tile of tile_build_5 (6 threads): repeats top_place_8 figure for figure
top_cts_diag_1,lpm_top,cts trial (diagnosis),-155.5,-7763.6,-75.18,,,,,fa8c022,tree stage on a copy of top_place_9 with the tile's view after its tree in tile_build_5 (insertion 355.5 ps at WC; 4 threads) stopped before repair: register mean 634.0 ps at WC behind a root chain of 12 BUFx4; the ten worst hold paths all start at input ports (scan_in[21] -75.2 ps; key_addr bits -74.8 to -73.6 ps) with no common-path credit between the budget's reference register and the capture register (runs/top_port_hold.rst)
top_port_hold_1,lpm_top,cts trial,-164.1,-9611.2,15.0,,,,,fa8c022+,port hold chains then hold repair on top_cts_diag_1's database before repair: 465 BUFx2 on 97 ports in 109 s took hold from -78.1 ps to -22.8 ps; hold repair then 2598 buffers on 2583 endpoints (scan inputs from neighbouring registers) to the 15 ps margin in 863 s; no setup repair run (runs/top_port_hold.rst)
tile_build_5,lpm_tile,final,5.07,0,-1.78,0,0,,27145,c06fe44,make tile-final from an empty build folder on 8 threads with the tree stage's register moves and clock sizing and scan_en's hold timed in the flow: 1 h 7 min (detailed route 44 min 45 s: 9812/1491/1111/44/13/13/0 violations); register mean 378.4 ps after the tree (SS estimate); routed insertion 336.8 ps at WC; the flow's final report reads setup +5.07 ps and hold -1.78 ps at BC on probe_bank[6] to lane_bank[6] (runs/tile_build_5.rst)
clock_correlation_1,lpm_tile,clock slew correlation,,,,,,,,0a072f1+,scripts/clock_slew_correlation.tcl on tile_build_5's routed tile: 597 clock nets; extracted minus placement-estimated (clock wires on M5) worst load slew: mean +0.5 ps; highest +14.5 ps (delaynet_7_clk); lowest -16.3 ps
signoff_tile_7,lpm_tile,signoff (whole),5.07,,3.40,,0,4162.3,22524,0a072f1,-D tile_final=base (tile_build_5 before its repair stage) --record -j 6 in 17 min: 26 checks pass; slack fails only on the pending row nothing fails under (hold now +3.4 ps at FF in func and +26.6 ps at SS in shift); clocks open on clock slew 71.5 ps at TT on 6 of 3990 pins (one leaf of queue slot 3 in bank 2); IR 0.638%; power 49.98 mW; port skew 53.1 ps
tile_eco_7,lpm_tile,repair stage (stopped),,,,,13542,,,0a072f1,"first pass on tile_build_5: the flow's hold -1.78 ps at BC and one SRAM tap net at 73.1 ps sent the clean check to repair: 1 clock driver resized; 313 new or resized cells; wires of 2608 nets taken off; first iteration 13542 violations (M1 spacing 102); stopped, since signoff_tile_7 had passed hold on the database before repair"
top_cts_6,lpm_top,cts,-46.31,,14.07,,,,,ff6f7be+,"make top-cts on top_place_9 with the routed views of tile_build_5 (insertion 336.8 ps at WC; 4 threads; 39 min): root chain of 11 BUFx4; register mean 608.6 ps at WC; port registers -12.8 to +15.6 ps from the mean at WC (keys, results, tile lanes and responses, register port); 486 port hold buffers on 96 ports; hold repair 2463 buffers on 2437 endpoints to +14.07 ps; setup -46.31 ps after repair, which began at -68.7 ps on 385 endpoints with scan_out[0] worst"
top_grt_4,lpm_top,global route (failed),,,,0,,,,cadde3a,"global route of top_cts_6 (6 threads): no overflow (21.2% of resources, 927917 um); repair_design stopped with RSZ-3006 on scan_en_tree_0_101_net, whose loads include the SE pin of a clock gate that the tree stage holds dont_touch (u_search.group[1].u_group.slot[0].u_context.u_best_gate.u_icg)"
top_grt_5,lpm_top,global route,-14.45,-14.5,,0,,,,cadde3a+,"as top_grt_4 with the clock gates released before the repair (flow/lpm_top/global_route.tcl): 119 buffers on 98 nets by repair_design; setup repair from 11 failing endpoints to 1, scan_out[8] at -14.45 ps; 304 hold buffers on 293 endpoints to the 15 ps margin; 15 min 43 s"
tile_build_6,lpm_tile,global route (failed),,,,4,,,,cadde3a+,"make tile-final with nets split in the tree stage and hold chains at the tile's ports at 20 ps: the split took one queue-slot leaf of 15 registers to four nets (77.7 and 76.9 ps before each split at WC); the chains put 2465 BUFx2 on 427 ports; global route stopped with congestion (GRT-0116, total overflow 4) around the pins, where the chains piled up"
tile_build_7,lpm_tile,final,-5.00,,-0.32,0,0,,,0204f2a,"make tile-final from the tree stage with the hold margin at 15 ps and nets split (no port chains): tree stage 3990 hold buffers on 1550 endpoints; global route without overflow; detailed route 47 min 12 s (10592/1703/1448/54/20/16/16/0); the repair stage's reading of the routed tile: setup -5.00 ps and hold -0.32 ps with slew or capacitance violators, so the margin cost setup; its repair was stopped and the tile built again at 10 ps (runs/tile_build_6.rst)"
targets_3,design,targets,,,,,,,,0204f2a+,"make targets TARGETS_STAGE=4_cts on the routed tile of tile_build_5 and the top's tree of top_cts_6: TARGETS PASS; port registers across the levels within 24.8 ps (lanes) and 23.7 ps (responses) of their common mean at WC and 24.2 and 23.5 ps at BC (59.6 and 74.5 ps in targets_2); SLVT 0.84% tile, 2.42% top, 1.40% design; outline, notch, tile placements and channels pass"
tile_build_8,lpm_tile,final,25.35,0,,0,0,,27175,17b0175,"make tile-final from synthesis (the hold margin back at 10 ps) on 8 threads with the clock nets split: 46 min; tree stage 3161 hold buffers on 1014 endpoints; the queue-slot leaf split twice into four nets; detailed route 29 min 6 s (9922 first iteration, 0 last); the flow's final report: setup +25.35 ps (runs/tile_build_6.rst)"
signoff_tile_8,lpm_tile,signoff (whole),25.3,,-0.38,,0,4165.1,22524,17b0175,"-D tile_final=base (tile_build_8 before its repair stage) --record -j 7 in 18 min: SIGNOFF FAIL, 25 checks pass; clock slew 56.7 ps at TT (met; the pending row nothing fails under is removed); hold -0.38 ps at FF on 2 endpoints (open under its row); data slew 325.9 and 321.5 ps at SS on 2 pins against 320 (new row); setup +25.3 ps; shift hold +26.6 ps; IR 0.61%; power 49.98 mW; DRC 0"
top_drt_5,lpm_top,detailed route,,,,,0,,,0204f2a,"detailed route of top_grt_5 on 6 threads beside the tile's builds: 27446 violations after the first iteration, 6313 after the second, 4939 after the third, 0 at the end; 2 h 6 min 58 s; 809498 um of wire and 795190 vias; peak 29.2 GB"
top_ext_1,lpm_top,extracted timing (flow),-31.97,-51.0,7.04,,,,,0204f2a,fill and the final stage of the flow on top_drt_5 (OpenRCX with the kit's rules; 6_report 5 min) then the committed func constraints on that extraction at the flow's corners: setup -31.97 ps at scan_out[8] and 4 register endpoints from -15.76 to -0.50 ps (TNS -51.0 ps); hold +7.04 ps; 202 slew violators at SS: the 33 reg_rdata and reg_ack outputs up to 872.7 ps and 169 other pins up to 403.7 ps; not a sign-off run
rc_compare_1,lpm_tile,extracted timing (flow),25.35,,-4.92,,,,,506ccc4,tile_build_8 base 6_final.odb in the flow with the flow's branch of the func constraints: the flow's 6_final.spef; sign-off's SS and FF parasitics of signoff_tile_8; and a new extraction all give setup +25.35 ps and hold -4.92 ps at BC (scan flops' SE pins) and the same 2 slew pins; via resistances already in the database
hold_count_1,lpm_tile,extracted timing (flow),25.35,,-2.13,,,,,506ccc4,as rc_compare_1 with SIGNOFF_MODE set (sign-off's func branch): hold -2.13 ps at config_write_data[19]/D and -0.62 ps at lane_word[60]/D (port paths that sign-off reads about 1.7 ps better) then the two read-context misses at -0.38 and -0.33 ps; about 30 endpoints under 3 ps
tile_eco_8,lpm_tile,repair (eco),,,,,299,,,21e13a3-,sign-off's func constraints and 3 ps / 3% margins (before ECO_ROUTE_ALL): 2 clock drivers sized up; 34 new or resized cells; wires off 503 nets (own and neighbours'); detailed route 3448 / 470 / 383 / 306 / 299 / 299 / 299 / 299 violations (M1 spacing 116; M2 spacing 177); stopped in the eighth iteration
tile_eco_9,lpm_tile,repair (eco),21.38,,0.65,,0,,,21e13a3,same 34 edits with every net routed again on the incremental guides (ECO_ROUTE_ALL): 9999 / 1443 / 923 / 15 / 5 / 5 / 0 violations in 29 min 12 s on 8 threads; stage 32 min 48 s with fill and GDS; flow extraction with sign-off's branch: setup +21.38 ps; hold +0.65 ps; no slew or capacitance violator; second pass not needed
tile_abstract_9,lpm_tile,abstract,,,,,,,,21e13a3,make tile-abstract on the eco variant: 3 corners each in its own run and the clock insertion (336.7 ps at WC to the mean of 3990 registers); 1 min 23 s
signoff_tile_9,lpm_tile,signoff (whole),21.38,,0.83,,0,4167.6,22524,21e13a3,eco variant (tile_eco_9) --record -j 7 in 11 min 12 s: SIGNOFF FAIL only because nothing fails under the pending rows lpm_tile:slack:hold/* and lpm_tile:electrical:slew/*; hold +0.83 ps at FF; no slew violator; setup +21.38 ps; power 49.98 mW
signoff_tile_10,lpm_tile,signoff (whole),21.38,,0.83,,0,4167.6,22524,21e13a3+,the same database after the two tile rows left signoff/pending; --record -j 7 in 10 min 55 s: SIGNOFF PASS lpm_tile; 28 passed; frozen; antenna; rebuilt; levels; faults not applicable; record wrote its figures
top_place_10,lpm_top,place,-7.5,-70.5,-0.1,,,,52851,21e13a3,port buffers moved to their pins after global placement (137 of 247 more than 20 um away); placed estimates at WC and BC with ideal clocks; 0.6% SLVT; make top-place 8 min 8 s on 6 threads; reg_rdata[31]'s port net 0.4 fF of wire (58.7 fF at the third build's global route; reg_rdata[0] read 858 ps of slew there after repair; rdata_est_1)
top_cts_7,lpm_top,cts,-51.18,-266.7,13.79,,,,,21e13a3,tree stage of top_place_10 on the repaired tile's views (tile_abstract_9; insertion 336.7 ps): root chain 11 BUFx4; register mean 608.1 ps at WC (clk) and 452.2 ps (reg_clk); 473 port hold-chain buffers on 96 ports then 2479 repair hold buffers to the 15 ps margin; setup misses only at 9 scan outputs (worst scan_out[1] -51.18 ps; no register endpoint misses); 21 min 59 s on 6 threads
top_grt_6,lpm_top,global route,1.22,0.0,,0,,,,21e13a3,global route of top_cts_7 on 8 threads in 11 min 49 s: no overflow; repair_design 132 buffers on 70 slew nets; setup repair to +1.22 ps (the scan outputs that missed at the tree stage read met on the global route's estimates); 463 hold buffers to the 15 ps margin; 59365 nets routed; 929872 um of global wire
handoff_tile_2,lpm_tile,hand-off views,,,,,,,,79d1bea-,make -f flow/handoff.mk handoff-tile on the signed-off tile (eco variant of tile_eco_9) in 3 min 7 s: GDS; LEF; netlist; Liberty and SPEF at slow; typical and fast; func and shift SDC written with the figures resolved; each SDC read back alone by OpenSTA: PASS for both (no source; worst slack within 0.000 ps of the flow's at every corner; hold at fast +0.83 ps)
late_kit_2,kit,late kit copy,,,,,,,,79d1bea,make late-kit (as part of make late-eco-tile): 38 banned cells marked dont_use in 24 Liberty files; SLVT latches left in use; M2 to M5 capacitance x 1.12 on 244; 304; 340 and 352 rule rows and in setRC.tcl
late_eco_tile_1,lpm_tile,late ECO,9.24,,2.81,,0,,,79d1bea,make late-eco-tile on the signed-off tile (tile_eco_9; signoff_tile_10) in 42 min 6 s on 8 threads: late-kit extraction before repair: setup -2.96 ps; hold +0.44 ps; 0 banned instances to swap; 2 clock drivers sized up and 21 new or resized cells; every net routed again on the incremental guides: 9917 / 1438 / 1174 / ... / 10 / 10 / 0 violations; after repair on the late kit's extraction: setup +9.24 ps; hold +2.81 ps; no slew or capacitance violator; second pass not needed
late_eco_checks_1,lpm_tile,late ECO checks,,,,,,,,79d1bea,make late-eco-checks late-eco-cases on late_eco_tile_1: 0 banned of 98320 instances; 27205 of 27207 standard cells in place (99.99%); macros and 588 ports unmoved; SLVT 0.82% of standard cells; each check failed on its bad input (3 banned; a moved macro; port and 12.5% of cells; 30% SLVT)
signoff_tile_eco_1,lpm_tile (late ECO),signoff (whole),9.24,,3.42,,0,,,79d1bea,signoff run signoff/lpm_tile_eco.toml --record -j 6 on late_eco_tile_1 in 14 min 42 s: SIGNOFF FAIL; 28 passed (frozen; slack; electrical; drc; lvs; equiv; rtl; ir 0.63%; power 50.04 mW and the rest); failed: clocks; clock slew 62.5 ps at TT against 60 ps on 8 of 3990 register clock pins of one queue-slot leaf (banks[2] slots[4]); setup +9.24 ps; hold +3.42 ps
late_eco_tile_abstract_1,lpm_tile,late ECO abstract,,,,,,,,79d1bea,make late-eco-tile-abstract NUM_CORES=2: stopped after 30 min; NUM_CORES is part of the tile's stage hashes; so the call rebuilt the frozen tile's base variant from synthesis and had reached its global route; the base variant's stages up to 5_1_grt.odb now hold that partial rebuild; the signed-off eco variant and the base variant's routed and final databases (tile_build_8) were not touched; no view was written
top_route_6,lpm_top,detailed route,,,,,6464,,,289fc20-,make top-route NUM_CORES=8 (global route top_grt_6 then detailed route): killed by the kernel for lack of memory (signal 9) after 1 h 7 min in its third iteration; 28413 and 6464 violations after the first two; peak 30.8 GB beside a late-ECO pass (about 12 GB) and a stray tile route (9 GB)
top_drt_6,lpm_top,detailed route,,,,,0,,,289fc20,detailed route of top_grt_6 again on 10 threads beside the late ECO on 5: 28413 / 6464 / 5128 / 195 / 11 / 3 / 3 / 3 / 0 violations; 1 h 13 min with fill cells
top_final_4,lpm_top,final,,,,,,,,289fc20,final stage and GDS of top_drt_6 (ORFS do-finish do-gds called directly; make's check of the tile's ideal-clock view would have rebuilt the top from placement after late_eco_tile_abstract_1); 8 min 25 s; the flow's own drop analysis read VDD 11.01% and VSS 10.32% worst; 0.78% and 0.74% average (not sign-off)
top_ext_2,lpm_top,extracted timing (flow),-31.33,-34.5,-9.81,,,,,289fc20,the flow's extraction of top_final_4 with sign-off's func branch: setup -31.33 ps at scan_out[3] and 3 register endpoints from -2.72 to -0.02 ps; hold -9.81 ps at a context register's SI pin and -7.33 ps at u_regs_host.address_q[0]; 196 slew violators at SS (scan enable tree inputs up to 459.3 ps); no register-port output among them; not sign-off
signoff_top_9,lpm_top,signoff (partial),-2.72,,-9.95,,0,9388.4,,289fc20+,signoff run signoff/lpm_top.toml -j 8 --only lock;corners;parasitics;slack;electrical;clocks;sdc;constrained;exceptions;macros;lvs;levels;placement;grid;routing on top_final_4 (no sign-off: partial) in 13 min 17 s: func setup -2.72 ps on 3 of 22616 endpoints; output setup -21.1 ps at scan_out[3]; hold -9.95 ps at SS (reg_addr[0]); shift setup -443.3 ps (scan_en to reg_clk SE); slew 196 pins at SS; no capacitance violator; clock slew met; LVS; macros; routing and levels pass (nothing fails under their pending rows; removed); grid failed: 4492 supply pins of held clock buffers on no net
ci_trial_s12b,ci,CI trial,,,,,,,,289fc20,git clone to /var/cache; env -i with an empty HOME; bash .ci/run: 8 passed; 0 failed; 880 s
top_final_5,lpm_top,final,,,,,,,,99d4c13,final stage and GDS of top_drt_6 again with the tree's held clock buffers released before the final report's global_connect (flow/lpm_top/final_report_pre.tcl; 2246 instances); 6 min 59 s; the flow's own drop analysis: VDD 11.37% and VSS 10.72% worst (not sign-off)
signoff_top_10,lpm_top,signoff (partial),,,,,,,,99d4c13,signoff run signoff/lpm_top.toml -j 8 --only grid;power;ir on top_final_5 (no sign-off: partial) in about 11 min: grid passes (7 of 7; the 4492 unconnected supply pins of signoff_top_9 are connected); power 236.27 mW; IR drop 1.41% (9.85 mV) against 2% with the fourth build's grid: nothing fails under the pending IR row; removed
late_eco_tile_3,lpm_tile,late ECO,20.22,,3.62,,0,,,7c36591,make late-eco-tile NUM_CORES=5 LATE_ECO_FROZEN=build/lpm_tile/results/asap7/lpm_tile/eco with the 60 ps clock bound in 1 h 50 min beside the top's route: first pass 8 clock drivers and 48 cells in all; every net routed again (9978 / 1461 / 970 / ... / 0); it left hold -0.23 ps and 3 clock nets over 60 ps at WC; second pass 1 more clock driver and 5 cells; routed to 0; after it setup +20.22 ps; hold +3.62 ps; 3 clock nets still over 60 ps at WC (their drivers already the largest or not on the list)
signoff_tile_eco_2,lpm_tile (late ECO),signoff (whole),12.10,,3.62,,0,,,99d4c13,signoff run signoff/lpm_tile_eco.toml --record -j 6 on late_eco_tile_3: SIGNOFF FAIL on clocks only; 63.3 ps at TT on 9 of 3990 register clock pins of banks[2] queue slot 4's leaf against 60 ps; setup +12.10 ps; hold +3.62 ps; power 50.05 mW; 28 checks pass (slack; electrical; lvs; routing; drc; frozen and the rest); pending row lpm_tile_eco:clocks:slew/* added
signoff_tile_eco_3,lpm_tile (late ECO),signoff (partial),,,,,,,,de21ad9,signoff run signoff/lpm_tile_eco.toml -j 4 --only clocks after the row lpm_tile_eco:clocks:slew/* joined signoff/pending: OPEN; the row matches the 63.3 ps miss at TT on 9 pins; 5 min
ci_trial_s12c,ci,CI trial,,,,,,,,de21ad9,git clone to /var/cache; env -i with an empty HOME; bash .ci/run: 8 passed; 0 failed; 860 s; later commits change only README.md and runs/
