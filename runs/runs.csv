run,record,stage,setup_wns_slow_ns,setup_tns_slow_ns,hold_wns_fast_ns,hold_tns_fast_ns,gr_overflow,drc,cells,utilisation_pct,core_um,check
01,01_first_placement.rst,detailed placement,0.008,0.00,-0.306,-99.92,6,,35847,55,2654.4x1323.0,failed supply pins
02,01_first_placement.rst,detailed placement,0.008,0.00,-0.306,-100.11,0,,36518,55,2654.4x1323.0,passed
03,03_outline_and_tree.rst,global route (stopped),-0.453,-0.45,0.021,0.00,980,,38537,54.4,2721.6x1360.8,shift hold -0.963 (49 endpoints)
04,04_first_route.rst,GDS (RTL before dc780f0),-0.360,-0.36,-0.059,-0.39,0,0,35515,53.8,2721.6x1360.8,mfg: trunks 3409 padding 122 tracks 0; shift hold -0.110
05,05_route_stopped.rst,global route (GRT-0232),1.535,0.00,0.124,0.00,,,35507,54.1,2721.6x1360.8,at the tree; SRAM hold -0.903 at global route
04,04_signoff.rst,sign-off of run 04 (ECO: 42 nets renamed),-0.472,-0.47,-0.126,-0.42,0,0,35515,53.8,2721.6x1360.8,SIGNOFF FAIL: DRC and LVS clean; misses in signoff/pending
06,06_route_stopped.rst,global route (GRT-0232),,,,,200,,,,2721.6x1360.8,trunk clknet_3_0_2_core_clk_regs across A1
07,07_routed.rst,GDS,1.845,0.00,-0.069,-2.19,0,0,36210,54.2,2721.6x1360.8,mfg: trunks 1651 padding 106 tracks 0; SRAM hold slow -0.197; 72 supply pins open
08,08_routed.rst,GDS,1.908,0.00,-0.062,-0.89,0,0,36197,54.2,2721.6x1360.8,mfg: trunks 1761 padding 130 tracks 0; SRAM lead 0.925-1.129; SRAM hold slow -0.175
08,08_signoff.rst,sign-off of run 08,0.892,,-0.121,-0.70,0,0,36197,54.2,2721.6x1360.8,SIGNOFF FAIL: hold 11 endpoints; slew 101 pins; load 81 pins; clock pin slew 35 pins; DRC and LVS clean
09,09_trunks_without_rule.rst,detailed route (DRT-0229),,,,,0,,,,2721.6x1360.8,trunks at the default rule from global route; probe on run 08: trunks 774
10,10_pin_regions.rst,global placement (GPL-0305),,,,,,,,,2721.6x1360.8,accumulator pin regions did not converge
11,11_eco_two_rounds.rst,ECO of run 08 (two rounds) and sign-off,0.717,,-0.004,-0.004,0,33585,,54.4,2721.6x1360.8,SIGNOFF FAIL: hold 1 endpoint; slew 18 pins; load 4 pins; patches dropped (min area); NW.b 356; LVS clean; mfg: trunks 851 padding 0 tracks 0
12,12_eco_three_rounds.rst,ECO of run 08 (three rounds) and sign-off,0.811,,0.051,0,0,490,36220,54.4,2721.6x1360.8,SIGNOFF FAIL: slew 1 SRAM pin; DRC NW.b 357 pSD.b 133 (empty padding sites); LVS clean; mfg: trunks 937 padding 0 tracks 0
13,13_fillers.rst,fillers of run 12 placed again and sign-off,0.811,,0.051,0,0,0,36220,54.4,2721.6x1360.8,SIGNOFF OPEN: 28 passed; slew 1 SRAM pin pending; DRC and LVS clean; mfg: trunks 937 padding 0 tracks 0
14,14_sram_hold.rst,SRAM hold script against sign-off (runs 04 and 13),,,,,,,,,2721.6x1360.8,script read the kit's cell Liberty; removed
15,15_route_stopped_guides.rst,detailed route (DRT-0229),,,,,,,,,2721.6x1360.8,clean make signoff of bff9fe0; 10 trunks with cut guides unconnected
16,16_trunk_columns.rst,probes at first route and trunk reroute,,,,,,,,,2721.6x1360.8,mfg trunks at first route: 1761 run 08; 1589 one free track; 1348 every track free
17,17_make_signoff.rst,make signoff of 466c0fb from a clean clone,0.775,,0.081,0,,0,36744,54.4,2721.6x1360.8,SIGNOFF FAIL: slew 1 SRAM pin; load 1 pin; clock pin slew 1 pin (150.75 ps); DRC and LVS clean; mfg: trunks 709 padding 0 tracks 0; 2 h 23 min
18,18_signoff_pass.rst,ECO of d42c0fc on the flow of run 17 and sign-off,0.726,,0.033,0,,0,36752,54.4,2721.6x1360.8,SIGNOFF PASS: 28 passed; mfg: trunks 842 padding 0 tracks 0; own checks pass but trunks; 1 h 31 min
19,19_make_signoff_pass.rst,make signoff of 20301c1 from a clean clone,0.726,,0.033,0,,0,36752,54.4,2721.6x1360.8,SIGNOFF PASS: 28 passed; mfg: trunks 842 padding 0 tracks 0; own checks pass but trunks; 2 h 12 min
20,20_trunks_first.rst,probes of trunks routed first; ECO of the probe,,,,,0,,,,2721.6x1360.8,mfg trunks 0 padding 0 tracks 0 after each ECO round; sign-off of the probe: electrical (one fanout buffer) and port skew (0.569 ns) fail
21,21_trunks_in_grt_session.rst,make signoff of ebe5a27 (stopped in ECO round 1),,,,,0,,,,2721.6x1360.8,trunk pass inside the global routing session left 1012 shapes below Metal4 and 4 open trunk nets
22,22_signoff_pass_trunks_closed.rst,ECO of 66f23a0 on the flow of run 20 and sign-off,0.803,,0.082,0,0,0,36845,54.5,2721.6x1360.8,SIGNOFF PASS: 28 passed; mfg: trunks 0 padding 0 tracks 0; every own check passes; 1 h 34 min
23,23_make_signoff_clean_pass.rst,make signoff of 66f23a0 from a clean clone,0.803,,0.082,0,0,0,36845,54.5,2721.6x1360.8,SIGNOFF PASS: 28 passed; mfg: trunks 0 padding 0 tracks 0; every own check passes; exit 0; 2 h 8 min
24,24_release.rst,signoff run --release on the database of run 23,0.803,,0.082,0,0,0,36845,54.5,2721.6x1360.8,SIGNOFF PASS: 29 passed (release)
25,25_tree_and_repair_probes.rst,probes of the tree (buffer distance 100/200/150 um) and placement through global route; one routed (r1),,,,,0,,,,2721.6x1360.8,routed spread 0.363 ns at 200 um (r1) and 0.323 ns at 150 um (v9); SRAM lead short at 200 um; repair at global route ran through
26,26_make_signoff_grt_stopped.rst,make signoff of ca4c302 (stopped in repair at global route),,,,,,,,,2721.6x1360.8,GRT-0232 in the incremental route after repair: overflow at the channel mouths
27,27_make_signoff_grt_hook_stopped.rst,make signoff of 0bfcdb1 (stopped in the global route stage hook),,,,,,,,,2721.6x1360.8,global route and repair ran through; the clock report left mean_clock_arrival in its namespace
28,28_grt_heap_underflow.rst,probe of fe487f8 through global route; its clean run stopped by hand,,,,,,,,,2721.6x1360.8,GRT-0183 heap underflow on a trunk with the wide rule in the first global route
29,29_make_signoff_fanout.rst,make signoff of aa2c0f7 from a clean clone,1.474,,0.031,0,0,0,35719,53.9,2721.6x1360.8,SIGNOFF FAIL: electrical (2 clock root buffers at fanout 16); spread 0.370 ns; ECO 144+27+11 cells; power 38.18 mW
30,30_release_1_1.rst,make signoff of 963a897 from a clean clone (release 1.1),1.465,,0.033,0,0,0,35761,53.9,2721.6x1360.8,SIGNOFF PASS: 29 passed; every own check passes; spread 0.352 ns; ECO 146+37+20 cells; power 38.21 mW; exit 0; 1 h 44 min
31,31_release.rst,signoff run --release on the database of run 30 in the checkout,1.465,,0.033,0,0,0,35761,53.9,2721.6x1360.8,SIGNOFF PASS: 30 passed (release; lock applied)
32,33_eco_fanout_probe.rst,make signoff of d607f49 from a clean clone; stopped in global placement,,,,,,,,,2721.6x1360.8,global placement: macro_pin_buffers::remote removed while the placement's pin buffers call it
33,33_eco_fanout_probe.rst,probe of the ECO of d607f49 on the flow results of run 30,1.471,,0.026,0,0,0,35471,53.8,2721.6x1360.8,SIGNOFF PASS: 30 passed; own checks pass; ECO 20+0+0 cells
34,34_release_1_1.rst,make signoff of 3b3128e from a clean clone (release 1.1),1.471,,0.026,0,0,0,35471,53.8,2721.6x1360.8,SIGNOFF PASS: 29 passed; every own check passes; spread 0.357 ns; ECO 20+0+0 cells; power 38.20 mW; exit 0; 1 h 28 min
35,34_release_1_1.rst,signoff run --release on the database of run 34 in the checkout,1.471,,0.026,0,0,0,35471,53.8,2721.6x1360.8,SIGNOFF PASS: 30 passed (release; lock applied; no pending row)
36,36_result_count_eco_probes.rst,RESULT_COUNT ECO of ef5c516 on run 34's database; first attempt stopped in the antenna session,1.483,,0.025,0,0,0,35635,53.9,2721.6x1360.8,layout and timing groups pass (18); ECO 163 cells; first attempt: DPL-0033 padding on 41 cells
37,36_result_count_eco_probes.rst,RESULT_COUNT ECO of 3298eae on run 34's database,1.459,,0.025,0,0,0,35635,53.9,2721.6x1360.8,30 passed; record failed (no --record); views-eco failed on delta names with '/'
38,36_result_count_eco_probes.rst,RESULT_COUNT ECO of 88ac4cc on run 34's database,,,,,,,35635,53.9,2721.6x1360.8,views and trial pass; own checks pass with ce30dfb's damaged inputs; sign-off not run
39,39_release_1_2.rst,make signoff of ce30dfb from a clean clone (release 1.2: release 1.1 rebuilt and the RESULT_COUNT ECO),1.459,,0.025,0,0,0,35635,53.9,2721.6x1360.8,SIGNOFF PASS garwolin_vdi: 29 passed; SIGNOFF PASS garwolin_vdi_eco1: 30 passed; every own check passes on both databases; ECO 164 cells in 417 s; power 38.31 mW; exit 0; 2 h 5 min
40,39_release_1_2.rst,signoff run --release of garwolin_vdi_eco1 on the database of run 39 in the checkout,1.459,,0.025,0,0,0,35635,53.9,2721.6x1360.8,SIGNOFF PASS garwolin_vdi_eco1: 31 passed (release; lock applied; no pending row)
41,41_grade125_first_runs.rst,sign-off timing of release 1.2's database (run 39) against the 125 MHz grade's constraints,-0.064,,0.025,0,0,0,35635,53.9,2721.6x1360.8,slack failed on 1 endpoint (pix_sop to u_mask_store/u_mask2/enable_q); function group of the grade: test=result_count stops on its watchdog at 8.0 ns
42,41_grade125_first_runs.rst,grade probes with channels of 150 and 200 um through global route,0.101,,,,0,,,,2721.6x1360.8,150 um: 13 congestion iterations; 200 um: 65 iterations and the wide rule taken off 2 trunks; overflow on wide-rule trunks over the accumulators
43,41_grade125_first_runs.rst,grade run with tree buffers moved round the macros; global route stopped,0.083,,,,,,,,2721.6x1360.8,GRT-0183 on clknet_5_1_0_core_clk_regs after the rule was taken off clknet_4_0_0_core_clk_regs
44,41_grade125_first_runs.rst,global route again with trunks across a macro at the default rule (databases of runs 42 and 43),,,,,0,,,,2721.6x1360.8,24 and 26 trunks at the default rule; 7 and 8 iterations; no rule taken off
45,45_grade125_full_run.rst,grade from synthesis to GDS and three ECO rounds (32fca4d); sign-off and own checks,0.236,,0.046,0,0,0,35468,53.8,2721.6x1360.8,25 passed; electrical failed (u_acc2 A_DOUT[32] 64.04 fF); bench/coverage/mutants/gatesim on test=result_count; own clock spread 0.599 ns failed
46,45_grade125_full_run.rst,tree and global route again on run 45's placement with tree buffers placed round the macros,0.097,,,,0,,,,2721.6x1360.8,spread at global route 0.371 ns (0.521 in run 45); 7 iterations; no rule taken off
47,47_release_2_0.rst,make signoff of b3bf015 from a clean clone (release 1.1; the ECO of 1.2; the 125 MHz grade),0.210,,0.045,0,0,0,35431,53.8,2721.6x1360.8,SIGNOFF PASS garwolin_vdi: 29; SIGNOFF PASS garwolin_vdi_eco1: 30 (DEF and netlist as run 39); SIGNOFF OPEN garwolin_vdi_125: 26 passed, open bench; coverage; mutants; gatesim (test=result_count at 8.0 ns); every own check passes on the three databases; power 42.23 mW; spread 0.377 ns; exit 2; 2 h 16 min
48,47_release_2_0.rst,signoff run --release of garwolin_vdi_125 on the database of run 47 in the checkout,0.210,,0.045,0,0,0,35431,53.8,2721.6x1360.8,SIGNOFF FAIL garwolin_vdi_125: 27 passed; failed: bench; coverage; mutants; gatesim (test=result_count at 8.0 ns; pending rows do not count at a release)
49,49_trunk_rule.rst,probes with every net that drives a tree cell as a trunk (da0ee25; 345d552): release 1.1 rebuilt; metal-only trunk ECO of release 1.2 in five attempts; grade laid out with that rule,,,,,,,,,2721.6x1360.8,release 1.1 5075 violations on 235 nets; release 1.2 after the ECO 1061 on 160 (pins under straps and reserved tracks); grade 53 on 1 net after three rounds; every such net drives dummy loads only
50,49_trunk_rule.rst,release 1.1 and the ECO of 1.2 rebuilt and the grade built again in the checkout at fc2d97b (level test of the trunk rule); sign-off; own checks; views; trials,0.371,,0.033,0,0,0,35460,53.8,2721.6x1360.8,SIGNOFF PASS garwolin_vdi: 29 (DEF cb2ce6a0); SIGNOFF PASS garwolin_vdi_eco1: 30 (DEF 6047bef8 as run 39; ECO 481 s); SIGNOFF OPEN garwolin_vdi_125: 26 passed; open bench; coverage; mutants; gatesim (G7); trunks 469/469/434 with 0 violations; every own check passes
