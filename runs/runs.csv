run,date,commit,stage reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
01_first_synthesis,2026-12-25,72c4923,synthesis,,,,,,11118,74509,NUM_ENGINES=8; cells incl. 24 macros; 20684 flops; 55% over the planned 48000
02_first_placement,2026-12-25,72c4923,detailed placement,-17.5,-20.2,-3.7,,,15741,,ideal clocks; worst path u_engine_2 phase register fanout; lite chain was empty before the fix
03_placement_after_engine_fix,2026-12-25,619a399,detailed placement,-2.1,-2.9,-3.9,,,15829,96925,ideal clocks; RTL of bf90576; worst path m_vrd_ready to u_collector count registers
04_placement_without_placer_repair,2026-12-25,1d4150c,detailed placement,-101.8,-4603.6,-4.0,,,14833,,trial: global placement left the netlist alone; repair_design then added 12742 buffers; kept the placer's repair
05_first_global_route,2026-12-25,74d1837,global route,19.5,0.0,,0,,15949,,"trial on build/flow/3_place.odb; no overflow; channels not congested, so no soft blockages; RTL from the working tree"
06_verdict_pins_in_channel,2026-12-25,39662b4,detailed placement,4.6,0.0,-6.5,,,15907,,"trial: m_vrd pins moved from behind bank 7 to the south channel; m_vrd_ready path 63.5 ps against 65.1 ps with the same netlist, outputs 68.8 against 188.2 ps; pins kept at the middle"
07_setup_repair_at_placement,2026-12-25,e7ceff5,detailed placement,54.1,0.0,-6.9,,,16031,,repair_timing -setup after repair_design; from -67.6 ps (same netlist); 14233 cells resized; SLVT 7.1% of cells; RTL from the working tree
08_flow_checks_on_bad_inputs,2026-12-25,c7466a1,global placement,,,,,,,,each CI check of the flow run on a spoiled copy of 3_1_global.odb or the SDC; all four stopped with exit 1
09_engine_count_sizing,2026-12-25,4388b2e,synthesis,,,,,,,64917,sizing: 76003 cells at 8 engines (build/flow) 70190 at 7 (build/ne7) 64917 at 6 (build/ne6); 6 engines chosen as nearest 48000
10_six_engine_placement,2026-12-25,4388b2e,detailed placement,63.0,0.0,-6.3,,,13351,,RTL from the working tree; trial without the constraint check: 304 dead collector flops of absent engines are unclocked; core 205.7 x 308.6 um; 20 macros abutting exactly
11_six_engine_flow,2026-12-25,7d2396d,detailed placement,69.6,0.0,-7.0,,,13084,78470,six engines in build/flow after the collector fix (a9393be) and the working tree; early sign-off PARTIAL with 5 of 5 groups passed; equiv PASS; floorplan check PASS; SLVT 2.2%
12_chain_reorder_after_tree,2026-12-25,bc7c3e0,clock tree (trial),102.5,0.0,,,,,,trial: chains reordered by leaf clock net after the back end's tree; SI pins under 8 ps hold slack at FF 2216 -> 252; reordered netlist EQUIVALENT to the RTL; floorplan check PASS on the reordered chains
13_make_ci_clean,2026-12-25,b52ade3,global placement,,,,,,,,make ci from an empty flow folder (build/f1/ci): signoff lock/design/bench PASS 15 of 15; flow checks; check-floorplan PASS; early PARTIAL 5 passed; equiv PASS; 4 min 58 s
14_clock_tree_structure,2026-12-25,60c86ca,detailed route,52.3,0.0,4.4,0,27,16361,110369,trial on the placement of 03:37; two-buffer macro branches; clock check passes at SS TT FF (mean 321.9 / 238.3 / 191.5 ps; skew 39 ps)
15_first_routed_slice,2026-12-25,60c86ca,GDS,52.3,0.0,4.4,0,27,16361,110369,same database; 27 router faults between macros 10 to 20 nm apart; own checks pass; sign-off command not run
16_first_whole_signoff,2026-12-25,3651fa5,sign-off,72.2,0.0,0.7,0,0,13604,,six engines; trial database in build/f2/six; 22 checks pass; electrical (scan enable slew 975 pins; 31 unbuffered inputs) and structure fixed after; bench fails on the netlist
17_grid_and_base_signoff,2026-12-25,37c44ba,sign-off,122.8,0.0,4.6,0,0,13163,,six engines in build/flow; M6 and M7 straps every 10.8 um took the drop from 5.37% to 1.39%; SIGNOFF PASS; own clock check failed (SS mean 343.7 ps; a macro at 353.6 ps) and the padding target was lowered
18_final_signoff,2026-12-25,a13dcc1,sign-off,133.6,0.0,9.2,0,0,13123,83855,base SIGNOFF PASS and every own check passes; ECO database: 28 checks pass (hold +4.2 ps at 10 ps; slew 93.4 ps); sdc failed on the base 140 ps limit read ahead of 100 ps; 1.23% of instances changed
19_eco_hold_margin_signoff,2026-12-25,0e33929,sign-off,133.5,0.0,10.0,0,0,13296,86568,base and ECO SIGNOFF PASS from an empty build folder; ECO hold repaired to an 8 ps margin over 10 ps (+4.2 to +10.0 ps at FF) with 1660 delay cells; 3.21% of instances changed; every own check passes
20_release_signoff,2026-12-25,bad1a0b,sign-off,133.5,0.0,10.0,0,0,13296,86568,release 1.0 from a clean checkout: make signoff then --release on both configurations all SIGNOFF PASS; base +133.6 / +9.2 ps; ECO +133.5 / +10.0 ps; mutants 29/30 and 20/20; every own check passes
21_derivative_first_layout,2026-12-25,05b1b72,routing,110.3,0.0,4.2,0,0,16871,109855,eight-engine derivative rsv_slice8; 74238 cells at synthesis; die 78953 um2; sign-off timing groups pass; trunk pad BUFx12f; route hold margin 8 ps; scan inputs padded; hold cells 2.26% of area
22_eco_hold_padding,2026-12-25,72f984f,ECO,134.4,0.0,8.4,0,0,13214,,ECO hold repair with the 8 ps margin in the uncertainty and a margin of -0.01 ps: 251 delay cells in place of 1660; 1.53% of instances changed; sign-off timing electrical and frozen pass
23_release_1_1_signoff,2026-12-25,59e2eef,sign-off,110.3,0.0,4.2,0,0,16890,109855,release 1.1 from a clean checkout: make signoff with the release bars on the three databases all SIGNOFF PASS; base +133.6 / +9.2 ps; ECO +134.4 / +8.4 ps; derivative +110.3 / +4.2 ps; every own check passes
24_flow_signoff_comparison,2026-12-25,2afb962,analysis,110.3,0.0,4.2,0,0,16890,109855,937.5 MHz derivative: flow and sign-off slack joined endpoint by endpoint; port reference register picked before extraction is 10.1 ps late at SS and 7.1 ps at FF; macro pin capacitance only in sign-off's extraction; placed cells counted by kind
25_grade_timing_of_the_derivative,2026-12-25,f9e469e,sign-off timing,-42.1,-4932,4.2,,,16890,109855,937.5 MHz database at the grade's 914.286 ps constraints; 370 of 45092 endpoints miss at SS; macro outputs 158 dispatch and intake 182 collector 27 walk recurrence 2; no port path misses
26_grade_first_layout,2026-12-25,d8bf7fe,sign-off groups,26.2,0.0,1.0,0,,16884,112772,speed grade rsv_slice8_g1094 from the eight-engine netlist; port references by corner; first layout +37.6/+7.1 ps but latest clk_core sink 356.4 ps; trunk pad ceiling 344 ps; second layout mean 323.6 latest 345.0 ps; SLVT 5.53%; hold cells 2.61%; 189.8 mW
27_release_1_2_signoff,2026-12-26,6de5a2a,sign-off,26.2,0.0,1.0,0,0,16884,112772,release 1.2 from a clean checkout: make signoff with the release bars on the four databases all SIGNOFF PASS (ECO derivative and grade targets rerun after a full disk); base +133.6 / +9.2 ps; ECO +134.4 / +8.4 ps; derivative +110.3 / +4.2 ps; grade +26.2 / +1.0 ps at 914.286 ps; every own check passes
28_spare_cells_and_hold_after_routing,2026-12-26,f9ec2b2,sign-off,103.0,0.0,5.9,0,0,17047,110956,release 1.3 layouts with spare clusters (70 and 75 clusters of 15 cells within 25 um of every logic cell) and hold and slew repair after detailed routing; 937.5 MHz +103.0 / +5.9 ps SIGNOFF PASS; grade +48.6 / +7.7 ps SIGNOFF PASS; first 937.5 MHz sign-off failed slew on 15 pins then 1 pin at 102.1 ps; fixed by a 30% slew margin and widening nets over the macro seam
29_metal_stepping_a1,2026-12-26,7b0114a,sign-off,103.0,0.0,5.9,0,0,17047,110956,metal stepping A1 (ID 0x5253_5602) from the 937.5 MHz database on 15 spares in 7 clusters with buffered hops; 30 nets rerouted on M2 to M5; M6 to M9 and V5 to V8 unchanged; first build failed sign-off slew on 8 pins up to 247 ps; SIGNOFF PASS with frozen and goals; default DRC draw covered 9 of the change's 28 windows
30_release_1_3_signoff,2026-12-26,7f33572,sign-off,103.0,0.0,5.9,0,0,17047,110956,release 1.3 from a clean checkout: make signoff with the release bars on the five databases all SIGNOFF PASS (grade and A1 targets run in the same checkout after the make was stopped for time); base +133.6 / +9.2 ps; ECO +134.4 / +8.4 ps; A0 +103.0 / +5.9 ps; grade +48.6 / +7.7 ps; A1 +103.0 / +5.9 ps; every own check passes; A1 DRC draws cover 20 of the change's 28 windows
31_a0_power_breakdown,2026-12-26,55c24a6,analysis,103.0,0.0,5.9,0,0,17047,110956,A0 workload power and cell area by cause before recovery; macro clock pins 60.8 mW of 163.5 mW; register clock pins 9.7 mW; tree cells gates and wires 5.0 mW; placer's repair 19702 cells 2157 um2 (10915 for slew 4976 for capacitance)
32_flow_signoff_timing_b0,2026-12-26,2f7fece,analysis,84.1,0.0,5.9,0,0,17196,113873,sign-off's SS TT FF parasitics are one extraction that OpenROAD's extractor reproduces; router's extraction up to +10.6 ps optimistic on macro-pin hold and 0.64x on long-net slew; B0 flow on OpenROAD SPEF within 0.8 ps of sign-off hold; 3 ps and 5% margins cover it
33_b0_attempt_macro_clock_gates,2026-12-26,2f7fece,sign-off,84.1,0.0,5.9,0,0,17196,113873,stepping B0 (ID 0x5253_5611): SRAM macro clocks gated by chip enable; macro clock pins 60.8 to 35.7 mW; power 163.5 to 138.9 mW; trunk-pad ceiling 342 ps (latest 328.9 ps mean 314.7 ps); timing after routing on OpenROAD's extraction with 3 ps and 5% margins; all checks pass but the cell-area goal (17196 against 15600 um2); bench counts equal A0's
34_b0_attempt_placer_repair,2026-12-26,2f7fece,sign-off groups,122.5,0.0,7.6,18826,1031,17316,114572,"area attempt: placer keeps none of its repairs (b0v2: 9381 slew misses after placement, 19704 plus 13930 buffers, overflow 18826, 1031 route violations, stopped) or only its second (b0v5: 17316 um2, 120 um2 above B0); B0 keeps both"
35_b0_attempt_slack_for_area,2026-12-26,2f7fece,sign-off groups,77.3,0.0,5.1,0,0,17297,114082,"area attempt: power recovery on the global routes with hold at missed endpoints (b0v4 17297 um2 +77.3 ps) and the router's slack-for-area setting in every stage (b0v6 17236 um2 +44.9 ps, electrical fails at a macro gate clock pin 108.5 ps); neither below B0"
36_b0_attempt_hold_margins,2026-12-26,2f7fece,sign-off groups,73.4,0.0,5.6,0,0,17192,113872,area attempt: clock-tree and route-stage hold margins 3 ps on top of timing on sign-off's extraction; hold cells 4195 and 2249 against 4267 and 2233; 4 um2 under B0 with 10.7 ps less setup; B0 keeps 8 ps
37_release_1_4_signoff,2026-12-26,0c46e0c,sign-off,84.1,0.0,5.9,0,0,17196,113873,"release 1.4 from a clean checkout: make signoff with the release bars on the six databases; base, ECO, A0, grade and A1 SIGNOFF PASS byte for byte as in 1.3; B0 29 passed and SIGNOFF FAIL only on its open cell-area goal (17196 against 15600 um2); every own check passes; CI passed in 1022 s"
38_b0_further_drc_draws,2026-12-26,880d299,DRC draws,,,,,0,17196,113873,"two further draws of sign-off's DRC deck on B0 (seeds 2 and 3, 168 of 840 windows each): both pass with 0 violations"
39_b1_error_code_field,2026-12-26,cdda32d,ECO stage and sign-off groups,84.0,0.0,5.9,,,17196,113873,"B1 on B0's spares: 48 spares in 23 clusters, 84 nets, masks M1-M5 V1-V4; frozen 13/13, equiv, routing and slack pass; electrical fails on slew at 12 pins (168.0 ps); M2-M4 attempts 308.8/160.1/160.1 ps"
40_rtl_repair_and_relayout,2026-12-27,1d06980,sign-off groups,87.0,0.0,6.2,,,,76275,"repair of ACTIVE, the waiting hit's context and PAUSE: pause, latency, lite_reset and reset_lengths fail before it on both tops and all 12 runs pass after; A0 synthesis 74214 to 76275 cells; spare reach set back after legalization, A1 bit 0 buffered and judged on sign-off extraction, macro clock branches kept within 140 um; slack and electrical pass on all six (A0 figures)"
41_signoff_of_the_repaired_databases,2026-12-27,e8123b9,sign-off,97.1,0.0,4.8,0,0,17463,114581,"whole sign-offs with --record in a clean clone (the command refuses --record with --release): base, ECO, A0, grade and A1 SIGNOFF PASS with every own check passing; B0 whole sign-off not run, its own clock check misses its 345 ps latest-pin bound (349.5 ps); A0 figures; no release-bar run"
42_b0_branch_limit_and_signoff,2026-12-27,1295f00,sign-off,104.8,0.0,6.7,0,0,17519,116459,"B0 macro branch limit 150 um (140 elsewhere): engine 1 and 2 transition banks one level nearer the root, latest clk_core pin 344.8 ps at SS against B0's 345; other five DEFs unchanged; whole sign-off with --record in a clean clone: SIGNOFF OPEN on the pending cell area alone (17519 um2), 28 groups pass incl. drc, lvs, routing; own checks pass; mutant 104 survives, argued to show only in power"
43_release_bars_on_the_repaired_databases,2026-12-27,333e254,sign-off,97.1,0.0,4.8,0,0,17463,114581,"make signoff --release -j 8 from a clean clone: all six DEFs and netlists equal to development; base, ECO, A0 and grade SIGNOFF PASS with record checks and own checks passing; mutants 29/30 19/20 (base, ECO) and 30/30 20/20 (A0, grade); stopped at 21:50 before A1 and B0 for lack of time; no release number; A0 figures"
44_start_order_of_waiting_hits,2026-12-27,b436309,slack and electrical groups,89.8,0.0,5.2,,,,,"a free context starts only the older waiting hit; latency-run case fails on the old RTL on both tops with seeds 1 to 3 (older hit 258 cycles against 112) and passes after; six databases laid out anew; A1 change held to M8 M9 V7 V8 (13 masks) with its gates beside the flops; the grade sets cells back within spare reach after the tree; slack and electrical pass on all six (A0 figures)"
45_signoff_of_the_start_order_repair,2026-12-28,8d8e7a4,sign-off,89.8,0.0,5.2,0,0,17449,114520,"whole sign-offs with --record, one at a time: base, ECO, A0, grade and A1 SIGNOFF PASS with own checks passing; B0 SIGNOFF OPEN on the pending cell area (17406 um2) with own checks passing; first runs of B0 and the base failed their clock checks (364.7 and 362.1 ps), B0 and the base then feed a far macro branch from a net at its parent depth, the base bounds its trunk pad and buffers its scan inputs; A1 drc seeds 2 to 5 cover 9 of 17 change windows; ECO hold +0.4 ps; A0 figures"
