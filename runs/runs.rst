Runs
====

Setup at the slow corner and hold at the fast one, both with the
constraints' derates. Placement rows are on placement parasitics, with hold
before any hold repair, and have no overflow or DRC figure (n/m). Routed
rows are on extracted parasitics, with hold after repair, overflow in gcell
edges over capacity after global routing and DRC as the router's count of
violations. Area is the placed cell area (at the top, of its own cells
without the partitions and SRAMs). Runs 1 to 3 are on commit 148724f with
the flow changes of the run uncommitted (they were committed as 338c0da),
run 4 is on commit 491bc8e, and route 1 is on commit 11b7bf5 with the new
stages uncommitted. Each later run names its commit in its record; the
route_02_tile rows are side-by-side runs of that record at four threads.

.. csv-table::
   :header: Run, Date, Level, Stage, WNS per clock (ps), TNS (ps), Hold (ps), Overflow, DRC, Area um2
   :widths: 18, 9, 8, 6, 30, 10, 6, 6, 4, 6

   "before these runs (80 um)", "2026-12-20", "partition", "place", "core +263.4, lane +86.7", "0", "+12.9", "n/m", "n/m", "5,036"
   "before these runs (80 um)", "2026-12-20", "top", "place", "core -1,090.5, lanes +918, apb +1,823, bounds -757.9", "-770,247", "+1.3", "n/m", "n/m", "9,077"
   "place_01_outline_repair", "2026-12-20", "partition", "place", "core +284.5, lane +149.6", "0", "+13.9", "n/m", "n/m", "5,035"
   "place_01_outline_repair", "2026-12-20", "top", "place", "core -493.4, lanes +880, apb +792, bounds -629.8", "-96,094", "-0.1", "n/m", "n/m", "9,400"
   "place_02_buffer_rebuild", "2026-12-20", "partition", "place", "core +259.6, lane +179.1", "0", "+16.3", "n/m", "n/m", "4,998"
   "place_02_buffer_rebuild", "2026-12-20", "top", "place", "core +23.9, lanes +911, apb +1,343, bounds -75.7", "0 (bounds -2,374)", "+1.4", "n/m", "n/m", "9,185"
   "place_03_pitch", "2026-12-20", "partition", "place", "core +277.9, lane +109.4", "0", "+12.3", "n/m", "n/m", "4,997"
   "place_03_pitch", "2026-12-20", "top", "place", "core -122.9, lanes +913, apb +828, bounds -148.7", "-11,632", "+1.5", "n/m", "n/m", "9,309"
   "place_04_top_paths", "2026-12-20", "partition", "place", "core +251.0, lane +176.2", "0", "+16.2", "n/m", "n/m", "4,997"
   "place_04_top_paths", "2026-12-20", "top", "place", "core +19.5, lanes +898, apb +1,235, bounds -51.8", "0 (bounds -2,119)", "+4.2", "n/m", "n/m", "9,162"
   "route_01_lane", "2026-12-20", "partition", "route", "core +283.6, lane +192.8", "0", "+9.1 (shift -47.7 on time_gray)", "0", "0", "5,355"
   "signoff_01_lane", "2026-12-20", "partition", "sign-off", "func +97.1 (all groups), shift -386.7 on time_gray", "n/m", "+8.5", "0", "n/m", "5,355"
   "signoff_02_lane (stopped)", "2026-12-20", "partition", "sign-off", "func and shift met; crossings and hold -3.5 ps (scan_in[0]) failed", "n/m", "-3.5", "0", "n/m", "5,355"
   "route_02_lane", "2026-12-20", "partition", "route + ECO", "core +284.1, lane +197.3", "0", "+13.0", "0", "0", "5,417"
   "signoff_03_lane", "2026-12-20", "partition", "sign-off", "func +97.2 (all groups); bench, power and gatesim failed", "n/m", "+11.8", "0", "0 (deck)", "5,417"
   "cts_01_tile (run D)", "2026-12-20", "top", "clock tree", "core -0.2, bounds +37.1, apb +859", "-0.2", "+5.9", "n/m", "n/m", "9,886"
   "route_02_tile (52%)", "2026-12-20", "top", "global route", "failed: 78,907 gcell edges over capacity", "n/m", "n/m", "78,907", "n/m", "9,886"
   "route_02_tile (34%)", "2026-12-20", "top", "global route", "core -81.3 after the tree; 428 edges over after repair", "-392.2", "+3.8", "428", "n/m", "9,328"
   "route_02_tile (28%)", "2026-12-20", "top", "global route", "core -54.9, bounds -48.2 after the tree; 30 edges over", "-826.6", "+6.9", "30", "n/m", "9,196"
   "route_03_tile", "2026-12-20", "top", "GDS", "core -155.7, bounds -14.4, apb +1,746", "-10,402.5", "+10.2", "3", "0", "10,345"
   "route_04_tile", "2026-12-21", "top", "GDS", "core -233.2, bounds +28.3, apb +1,786", "-7,664.0", "+8.3", "12", "0", "11,200"
   "signoff_04_lane", "2026-12-21", "partition", "sign-off", "func and shift met (worst +97.2); bench clock item failed", "0", "+11.8", "0", "0 (deck)", "5,417"
   "signoff_01_tile", "2026-12-21", "top", "sign-off (no DRC)", "func -217.7 at SS, -8.7 at TT; shift min_period -307.3", "-6,336", "+7.8", "12", "n/m (deck not finished)", "11,290"
   "signoff_05_lane", "2026-12-21", "partition", "sign-off", "SIGNOFF PASS; func and shift met (worst +97.2)", "0", "+11.8", "0", "0 (deck)", "5,417"
   "signoff_06_lane", "2026-12-21", "partition", "sign-off", "SIGNOFF PASS on the same layout streamed without timestamps (worst +97.2)", "0", "+11.8", "0", "0 (deck)", "5,417"
   "signoff_02_tile (DRC only)", "2026-12-21", "top", "sign-off (DRC)", "layout of route_04_tile; 480 judged markers, all M6.W.2", "n/m", "n/m", "n/m", "480", "11,290"
   "cts_02_tile (run i)", "2026-12-21", "top", "clock tree", "core -92.7 after repair (placement of route_04_tile); hold cells 6.55%", "-2,460.2", "+7.4", "n/m", "n/m", "9,722"
   "route_05_tile", "2026-12-21", "top", "GDS", "core -184.5, bounds +60.9, apb +1,871; its sign-off stopped on the parasitics file", "-9,389.1", "+8.3", "17", "0", "10,104"
   "route_06_tile", "2026-12-21", "top", "GDS", "core -184.5, bounds +60.9, apb +1,871 (route_05_tile with plain buffer names)", "-9,389.1", "+8.3", "17", "0", "10,104"
   "signoff_03_tile", "2026-12-21", "top", "sign-off", "func -180.7 at SS (71 ends), TT +16.2; shift met; 0 judged DRC markers; IR 1.74%", "-9,214", "+8.2", "17", "0", "10,194"
   "rtl_03_lane_records", "2026-12-21", "partition", "synthesis and bench", "n/m (RTL change, no layout)", "n/m", "n/m", "n/m", "n/m", "n/m (4,310.1 synthesized)"
   "rtl_06_placement_paths", "2026-12-21", "top", "synthesis and bench", "n/m (RTL change for the first placement at the outline, core -193.1 there; no layout)", "n/m", "n/m", "n/m", "n/m", "n/m (5,452.5 synthesized)"
   "cts_03_tile", "2026-12-21", "top", "clock tree", "SLVT trunk, SRAM taps of their own, faster clock gates: partition pins 248 ps against 358 ps (trial); no routed layout", "n/m", "n/m", "n/m", "n/m", "n/m"
   "route_07_tile", "2026-12-21", "top", "global route", "locked outline, upright SRAMs: placement -193.1, tree -404.3; global route failed, 357,975 tracks over", "-4,706 (placement)", "n/m", "357,975 tracks", "n/m", "10,143"
   "route_08_tile", "2026-12-21", "top", "global route", "567 rows, upright SRAMs: placement -213.5, tree -228.4; global route failed, 136,775 tracks over", "-11,809 (tree)", "+6.2", "136,775 tracks", "n/m", "n/m"
   "route_09_tile (step 2)", "2026-12-21", "top", "global route", "locked outline, turned SRAMs: placement +72.7, tree +57.1, global route after repair +23.6; 1,068 edges over at the centre's sides", "0", "+7.9", "1,068", "n/m", "n/m"
   "route_09_tile (step 5)", "2026-12-21", "top", "global route", "with the corridor and the APB mux at the centre: control repair's noise cures took setup to -436.6; route over capacity", "-24,957", "+4.3", "GRT-0232", "n/m", "n/m"
   "signoff_07_lane", "2026-12-21", "partition", "sign-off", "SIGNOFF PASS at the locked outline, 27 checks (first run: gate-level runs failed on the writer's fill check)", "0", "+10.4", "0", "0 (deck)", "5,251"
   "route_10_tile", "2026-12-21", "top", "detailed route", "485 rows: placement +87.3, tree +74.4, global route after repair +42.4; 178 edges over; router stopped at 7,592 violations", "0 (global route)", "+8.7", "178", "7,592", "6,768"
   "route_11_tile", "2026-12-21", "top", "detailed route", "M6 and M7 straps over the SRAMs: global route +66.2, 831 edges over; router 24,000 to 27,000 violations, stopped", "0 (global route)", "+6.0", "831", "26,538", "n/m"
   "route_12_tile (capacity cut)", "2026-12-21", "top", "global route", "SRAMs on the M4 tracks; M6 and M7 over the SRAMs cut by 70/50% and 15/35%: both global routes failed (6,914 and 1,036 tracks over)", "n/m", "n/m", "GRT-0116", "n/m", "n/m"
   "route_12_tile", "2026-12-21", "top", "detailed route", "SRAMs on the M4 tracks: tree +72.3, global route after repair +39.4; router at 8,378 violations after seven iterations when stopped", "0 (global route)", "+9.1", "236", "8,378", "n/m"
   "route_13_tile", "2026-12-21", "top", "GDS", "joins under their SRAMs, centre at 0.70 with 5 um corridors: tree +56.5, global route after repair +57.0; router 63, 1, 0 in three calls; first two-round ECO +14.5", "0", "+6.2", "50", "0", "8,322"
   "signoff_04_tile", "2026-12-21", "top", "sign-off (--only, no bench, mutants or DRC)", "SIGNOFF FAIL: slack, LVS and routing met; taps, a crossing entry, slew at 46 pins, IR 2.92%", "0", "+4.1", "n/m", "n/m", "8,413"
   "route_14_tile", "2026-12-21", "top", "detailed route", "tree toward the measured partition latency: tree +49.2; router 1,009, 154, 130 in three calls; ECO's extraction refused ten shorts", "n/m", "+6.6 (tree)", "n/m", "130", "n/m"
   "route_15_tile", "2026-12-21", "top", "GDS", "route_13_tile's route with the three-round ECO toward 427.8 ps: final +10.4; hold cells 11.54%", "0", "+11.0", "50", "0", "8,144"
   "signoff_05_tile", "2026-12-21", "top", "sign-off", "SIGNOFF FAIL on the record check alone; 27 checks passed; func +27.6 at SS, shift +275.0; IR VSS 2.402% and the tool: row open", "0", "+3.9", "n/m", "0", "8,235"
   "signoff_06_tile", "2026-12-21", "top", "sign-off", "SIGNOFF OPEN, 27 checks passed, figures recorded; IR VSS 2.402% and the tool: row open", "0", "+3.9", "n/m", "0", "8,235"
   "route_16_tile", "2026-12-21", "top", "GDS", "SRAM taps at the centre of their clock pins: latency rows over 15 ps 26 -> 5; router 67, 67, 108, first ECO round 58, 0; final +15.7; hold cells 10.73%", "0", "+6.4", "45", "0", "8,084"
   "route_17_tile", "2026-12-21", "top", "GDS", "delay steps from three cell sizes: latency rows 0 of 93; router 71, 71, 76, first ECO round 42, 0; final +11.9; hold cells 10.33%", "0", "+8.7", "57", "0", "8,111"
   "signoff_07_tile", "2026-12-21", "top", "sign-off", "SIGNOFF OPEN, 27 checks passed on route_17_tile; func +14.8 at SS; IR VSS 2.402% and the tool: row open", "0", "+7.3", "n/m", "0", "8,202"
   "route_18_tile", "2026-12-21", "top", "detailed route", "M5 straps on every other SRAM rail for the IR drop: global route 174 edges over; router 4,699, 4,617, 4,488 (3,760 on M4); stopped, not kept", "0 (global route)", "n/m", "174", "4,488", "n/m"
   "route_19_tile", "2026-12-21", "top", "GDS", "six-cut stacks on the SRAM rails (a column of six V5 cuts for the single one): router 124, 54, 3, first ECO round 2, 2, 0; final +10.3; hold cells 9.99%", "0", "+6.9", "6", "0", "8,132"
   "signoff_08_tile", "2026-12-21", "top", "sign-off (stopped before rtl, mutants and DRC)", "IR met (VDD 1.34%, VSS 1.88%); slew at five pins of the test_mode net, 0.372 ns", "0", "n/m", "n/m", "n/m", "8,132"
   "route_20_tile", "2026-12-22", "top", "GDS", "route_19_tile's route, the ECO's slew repair on the test controls' nets: final +10.0; hold cells 9.99%; one latency row at -15.5 ps", "0", "+6.9", "6", "0", "8,133"
   "route_21_tile", "2026-12-22", "top", "GDS", "route_19_tile's route, the last ECO round balancing the SRAM taps on the table's count: final +10.7; latency rows 0 of 93; hold cells 10.16%", "0", "+6.9", "6", "0", "8,150"
   "signoff_09_tile", "2026-12-22", "top", "sign-off (cut off by a machine shutdown)", "route_20_tile: electrical (slew met), slack, IR (VDD 1.34%, VSS 1.88%) and rtl passed; mutants, DRC and the rest did not report", "n/m", "n/m", "n/m", "n/m", "8,133"
   "signoff_10_tile", "2026-12-22", "top", "sign-off (cut off by a machine shutdown)", "route_21_tile: routing passed, then the machine went down; a clean rebuild at fce2a3a gave route_21_tile's figures again", "n/m", "n/m", "n/m", "n/m", "8,150"
   "route_22_tile", "2026-12-22", "top", "GDS", "last ECO round leaves the write SRAM taps alone unless over 10 ps early: 23 hold cells added in it (234 before); final +10.3; hold cells 9.998%", "0", "+6.9", "6", "0", "8,134"
   "release_1_0", "2026-12-22", "both", "make signoff from a clean checkout of 1115367", "partition SIGNOFF PASS, 28 checks; top SIGNOFF OPEN, 29 passed, open only on the tool: row of check_placement; own checks 16 of 16; 64.4 minutes; the top's layout is route_22_tile's", "0", "+6.7", "n/m", "0", "8,134"
   "route_23_tile", "2026-12-22", "top", "GDS", "row pieces in the seven channels between partitions, straps over the whole core: the sign-off's placement check passes on the placed tile (4 of 4); router 66, 66, 147, ECO 5, 0, 0; final +10.7; hold cells 10.90%", "0", "+8.5", "51", "0", "n/m"
   "route_24_tile", "2026-12-22", "top", "ECO (stopped)", "channel straps cut back to the rows: placement check 4 of 4; router 146, 116, 97; first ECO round added 2,322 hold cells and left 101 violations, the second stopped on shorts (RCX-0577); no GDS", "n/m", "+6.0 (global route)", "138", "101", "6,874 (placed)"
   "route_25_tile", "2026-12-22", "top", "global route (stopped)", "APB tree's scan clock delayed by four buffers on route_24_tile's placement: hold cells 11.03% after the global route's repair; not kept", "n/m", "n/m", "n/m", "n/m", "n/m"
   "hold_01_padding", "2026-12-22", "top", "global route (trial)", "route_22_tile's tree database, the route's hold repair without padding of ends that meet the margin: 290 hold cells added against 2,933, share 7.17% against 9.60%, setup +48.0 either way", "0", "+6.1", "2", "n/m", "n/m"
   "route_26_tile", "2026-12-22", "top", "ECO (stopped)", "release attempt at 0c4cb65, not a release: hold cells 6.57% after the tree and 7.61% after the route's repair; router 173, 118, 95 (84 minimum-area markers at SRAM pins); first ECO round 114, 106, 116, the second stopped on shorts (RCX-0577)", "n/m", "+6.1 (global route)", "108", "116", "n/m"
   "route_27_tile", "2026-12-22", "top", "GDS", "SRAM pin patches before detailed routing (ac2789f) and the last closing call taking up nets within 3 um of its markers (8e46e15): router 0; ECO 0, 26, 8, 0 and 0; final +10.0; hold cells 7.65%", "0", "+5.3", "108", "0", "n/m"
   "signoff_11_tile", "2026-12-22", "both", "make signoff from a clean clone of d8d26b6 (not a release)", "partition SIGNOFF PASS, 28 checks; top SIGNOFF FAIL, 28 passed, failed routing (12 end-of-line and corner faults beside the SRAM pin patches) and electrical (slew at two pins, 0.404 ns); the placement check passed (4 of 4); own checks 15 of 16 steps; 64.2 minutes; route_27_tile's layout", "0", "+3.6", "n/m", "12 (sign-off)", "8,220"
   "route_28_tile", "2026-12-22", "top", "GDS", "M4 routing blockages beside the SRAM pin patches while the router runs, a fourth ECO round (4b7a7e6): router 0; ECO 11, 0 / 13, 11, 0 / 0 / 0; the sign-off's routing and electrical checks pass; slack fails on one shift hold crossing, -1.5 ps; final +8.8; hold cells 7.71%", "0", "+6.1", "108", "0", "n/m"
   "route_29_tile", "2026-12-22", "top", "GDS", "route_28_tile's fourth ECO round again, with 15 ps more hold margin at the 22 core registers behind APB registers (16d87d9): the sign-off's routing, electrical and slack checks pass, setup +8.0 ps, hold +4.7 ps; hold cells 7.74%", "0", "+6.1", "108", "0", "n/m"
   "signoff_12_tile", "2026-12-22", "both", "make signoff from a clean clone of 16d87d9 (meant as release 1.1, not cut)", "partition SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 30 checks, placement 4 of 4; own checks 14 of 16 steps: flat timing misses setup at 8 capture outputs, -4.8 ps; 78.9 minutes; route_29_tile's layout", "-22.0 (flat check)", "+4.7", "n/m", "0", "8,169"
   "route_30_tile", "2026-12-23", "top", "global route (stopped)", "the repaired RTL's first layout (71ee8f1): the first global route ended 2 edges short of free tracks at lane 5's north edge (GRT-0116); the partition closed at setup +98.6 ps, lane clock +113.2 ps", "n/m", "n/m", "716 (first route)", "n/m", "n/m"
   "route_31_tile", "2026-12-23", "top", "ECO (stopped)", "Run A, hold on the global route's estimate: 10.89% hold cells after the route stage; Run B, hold on the placement estimate (6f4c54f): 7.11%, router 0, but the detoured core trunk left -150.8 ps and -83.5 ps for the ECO, whose 3,709 hold buffers ended with 26,198 router violations", "-4,607.5 (ECO start)", "-83.5", "17", "26,198", "n/m"
   "route_32_tile", "2026-12-23", "top", "GDS", "core trunk routed first and held near its span, hold on the placement estimate (a86fea6): router 0 in every stage; final setup -3.8 ps at u_core_settings.settings[5]; sign-off slack, routing and electrical pass (setup +9.9, hold +1.3 ps); flat timing and the latency table miss", "-3.9", "+6.1", "548", "0", "n/m"
   "route_33_tile", "2026-12-23", "top", "GDS", "the crossings' extra shift hold margin from the third ECO round on (97f66c4): final setup +10.7 ps, hold +6.2 ps, hold cells 7.32%; flat timing passes; the latency table misses two rows by 0.4 and 0.5 ps", "0", "+6.2", "548", "0", "8,079"
   "signoff_13_lane", "2026-12-23", "partition", "signoff run --record", "the repaired RTL: SIGNOFF PASS, 27 checks; setup +98.8 ps, hold +10.5 ps, IR 0.18%, mutants 93.3% (control 85.0%)", "0", "+10.5", "n/m", "0", "5,258"
   "signoff_13_tile", "2026-12-23", "top", "signoff run --record", "route_33_tile: SIGNOFF FAIL, 27 passed, rtl (96 registers, the [23:8] lane mask array, 0-based at a88a343) and exceptions (a dead false path, removed at 635df86) failed; setup +22.8 ps, hold +1.8 ps, IR 1.491 / 1.887%", "0", "+1.8", "n/m", "0", "8,170"
   "route_34_tile", "2026-12-23", "top", "GDS", "main at a88a343 (the lane mask registers 0-based, the dead exception gone): a new placement draw; router 0 in every stage; final setup -26.1 ps from the core reset synchronizer to u_core_settings.settings[15]; not signed off", "-26.1", "+6.1", "422", "0", "8,195"
   "route_35_tile", "2026-12-23", "top", "GDS", "the crossings' shift hold on their own branch (fd7b652): final setup +10.5 ps, hold +6.1 ps", "0", "+6.1", "418", "0", "n/m"
   "signoff_14_lane", "2026-12-23", "partition", "signoff run --record", "SIGNOFF PASS, 27 checks, the stopped-clock settings case; setup +98.8 ps, hold +10.5 ps", "0", "+10.5", "n/m", "0", "5,258"
   "signoff_14_tile", "2026-12-23", "top", "signoff run --record", "route_35_tile: SIGNOFF FAIL, 27 passed; shift hold -1.2 ps at u_lane2/cfg_data[2], levels read a stale run", "0", "-1.2", "n/m", "0", "n/m"
   "route_36_tile", "2026-12-23", "top", "GDS", "15 ps more shift hold margin at the partitions' settings pins (57cf082): final setup +10.6 ps, hold +6.1 ps, hold cells 7.19%", "0", "+6.1", "418", "0", "n/m"
   "signoff_15_tile", "2026-12-23", "top", "signoff run --record", "route_36_tile: SIGNOFF PASS, 29 checks; setup +31.0 ps, hold +4.6 ps (release 1.2)", "0", "+4.6", "n/m", "0", "8,211"
   "signoff_15_lane", "2026-12-23", "partition", "signoff run --record", "the four-word queue (4d074cf): SIGNOFF PASS, 27 checks; own utilization 61.12%, a miss; superseded", "0", "+11.2", "n/m", "0", "5,450"
   "route_37_tile", "2026-12-23", "top", "GDS", "over the four-word-queue partition: final setup +9.8 ps; latency table misses one SRAM read clock by 1.2 ps (+16.2 ps)", "0", "+6.0", "123", "0", "n/m"
   "route_38_tile", "2026-12-23", "top", "ECO and final", "the ECO's partition latency 134.6 ps (a1ad075): latency table 93 of 93; final setup +10.0 ps", "0", "+6.1", "123", "0", "n/m"
   "signoff_16_lane", "2026-12-23", "partition", "signoff run --record", "the deferred end record (b47ce6e): SIGNOFF PASS, 27 checks; utilization 59.43%; one new survivor", "0", "+9.3", "n/m", "0", "5,286"
   "route_39_tile", "2026-12-23", "top", "GDS", "over the deferred-end-record partition: final setup +11.2 ps; latency table misses one SRAM write clock by 0.9 ps (+15.9 ps)", "0", "+6.1", "19", "0", "n/m"
   "signoff_17_lane", "2026-12-23", "partition", "signoff run --record", "release 1.3's partition (1b42366): SIGNOFF PASS, 27 checks; setup +99.2 ps, hold +9.3 ps, IR 0.16%", "0", "+9.3", "n/m", "0", "5,286"
   "route_40_tile", "2026-12-23", "top", "GDS", "SRAM taps no later than their target at the tree stage (1b42366): latency table 93 of 93; final setup -24.7 ps at two capture-port registers", "-24.7", "+6.1", "14", "0", "n/m"
   "signoff_18_lane", "2026-12-23", "partition", "signoff run --out", "468a277: SIGNOFF FAIL, 25 passed; design (the bench reached inside) and gatesim failed", "0", "+9.3", "n/m", "0", "5,286"
   "route_41_tile", "2026-12-23", "top", "ECO and final", "a fifth ECO round (159ea83): final setup +8.9 ps, hold +6.2 ps, hold cells 6.97%, latency table 93 of 93", "0", "+6.2", "14", "0", "n/m"
   "signoff_17_tile", "2026-12-23", "top", "signoff run --record", "route_41_tile: SIGNOFF PASS, 29 checks; setup +28.4 ps, hold +2.5 ps, IR 1.360 / 1.887% (release 1.3)", "0", "+2.5", "n/m", "0", "7,887"
