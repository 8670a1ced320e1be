run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
r01_channel_first_placement,tmrx_channel,place,ab2e146,0.532,0.000,-0.559,,,384941,22345
r02_channel_scan_and_ties,tmrx_channel,place,0d5c057,0.117,0.000,-0.500,,,391306,21866
r03_check_bad_macro,tmrx_channel,check,0d5c057,,,,,,,
r04_channel_early_signoff,tmrx_channel,early,cbd49b6,,,,,,,
r05_top_placement,tmrx_channel,place,426bb41,0.581,0.000,-0.524,,,340879,19297
r05_top_placement,tmrx,place,426bb41,0.001,0.000,0.199,,,288644,21464
r06_top_early_signoff,tmrx,early,a16a0bc,,,,,,,
r07_carry_map,tmrx,place,a16a0bc,0.052,0.000,0.200,,,291567,21878
r08_rebuild_by_content,tmrx,place,211e908,0.001,0.000,0.199,,,288644,21464
r09_channel_route,tmrx_channel,cts,3b7962b,0.429,0.000,0.050,,,372041,20832
r09_channel_route,tmrx_channel,global_route,3b7962b,0.063,0.000,0.050,0,,374285,20991
r09_channel_route,tmrx_channel,gds,3b7962b,0.945,0.000,0.001,0,431,374285,20991
r10_top_clock_tree,tmrx,cts,3b7962b,-2.148,-200.138,-0.620,,,329147,23625
r11_top_global_route,tmrx,global_route,3b7962b,-3.066,-295.468,-1.073,20,,330409,23857
r12_channel_layers,tmrx_channel,place,559eade,0.301,0.000,-0.517,,,340931,19297
r12_channel_layers,tmrx_channel,global_route,559eade,,,,1521,,,
r13_channel_clock_route,tmrx_channel,cts,7fc0636,,,,,,,
r13_channel_clock_route,tmrx_channel,gds,7fc0636,0.822,0.000,-0.009,0,1,377201,21165
r14_channel_signoff,tmrx_channel,signoff,7fc0636,,,-0.746,,1041,,
r15_top_trunk,tmrx,place,9eb3836,-0.041,-0.058,0.200,,,289023,21683
r15_top_trunk,tmrx,cts,9eb3836,-0.901,-9.635,0.050,,,316346,23219
r15_top_trunk,tmrx,global_route,9eb3836,-1.324,-78.099,-0.431,0,,315194,23318
r16_top_route_signoff,tmrx,place,6170b31,-0.178,-0.873,0.200,,,,
r16_top_route_signoff,tmrx,cts,6170b31,-0.710,-9.386,0.050,,,,
r16_top_route_signoff,tmrx,global_route,6170b31,-1.248,-83.158,-0.399,0,,,
r16_top_route_signoff,tmrx,gds,6170b31,-0.740,-15.669,-0.233,0,0,318240,23858
r16_top_route_signoff,tmrx,signoff,42fb4a0,-0.621,,-1.346,,,,
r17_channel_eco,tmrx_channel,gds,6ab2488,0.665,0.000,0.046,0,1,384402,21665
r18_channel_closure,tmrx_channel,cts,821e435,0.184,0.000,0.028,,,369706,20755
r18_channel_closure,tmrx_channel,global_route,821e435,-0.200,-0.310,0.051,0,,373443,21024
r18_channel_closure,tmrx_channel,gds,ab6bcd4,0.671,0.000,-0.077,0,0,381891,21561
r18_channel_closure,tmrx_channel,signoff,ab6bcd4,0.649,,-0.074,,,,
r19_levels_after_review,tmrx,signoff,56be4f1,-0.964,,0.014,,,,
r19_levels_after_review,tmrx_channel,signoff,02c7b8d,0.616,,0.007,,,,
r20_channel_electrical,tmrx_channel,gds,60c467d,0.645,,0.035,0,0,386108,21773
r20_channel_electrical,tmrx_channel,signoff,60c467d,0.764,,0.013,,,,
r21_top_spine_taps,tmrx,gds,179eda0,-0.113,,0.063,0,0,,
r21_top_spine_taps,tmrx,signoff,179eda0,-0.313,,-0.033,,,,
r24_levels_rebuilt,tmrx_channel,gds,fcb8bb3,0.711,,0.051,0,0,388646,21941
r24_levels_rebuilt,tmrx,gds,fcb8bb3,0.126,,0.024,0,0,337602,25539
r25_levels_signed_off,tmrx_channel,gds,7b60dab,0.382,,0.010,0,0,389153,21965
r25_levels_signed_off,tmrx_channel,signoff,7b60dab,0.618,,0.026,,,,
r25_levels_signed_off,tmrx,gds,7b60dab,0.139,,0.110,0,0,336491,25444
r26_release_from_clean,tmrx_channel,gds,756a5dd,0.382,,0.010,0,0,389153,21965
r26_release_from_clean,tmrx_channel,signoff,756a5dd,0.618,,0.026,,,,
r26_release_from_clean,tmrx,gds,756a5dd,0.136,,0.108,0,0,336716,25462
r26_release_from_clean,tmrx,signoff,756a5dd,0.263,,0.085,,,,
r27_antenna_closure,tmrx_channel,gds,bf8e464,0.443,,0.011,0,0,389809,22079
r27_antenna_closure,tmrx_channel,signoff,bf8e464,0.680,,0.027,,,,
r27_antenna_closure,tmrx,gds,bf8e464,0.116,,0.095,0,0,335923,25390
r27_antenna_closure,tmrx,signoff,bf8e464,0.296,,0.082,,,,
r28_release_from_clean,tmrx_channel,gds,6447d0c,0.443,,0.011,0,0,389809,22079
r28_release_from_clean,tmrx_channel,signoff,6447d0c,0.680,,0.027,,,,
r28_release_from_clean,tmrx,gds,6447d0c,0.116,,0.095,0,0,335923,25390
r28_release_from_clean,tmrx,signoff,6447d0c,0.296,,0.082,,,,
r29_channel_gate_feed,tmrx_channel,gds,6447d0c+patch,0.515,,0.029,0,0,390736,22112
r29_channel_gate_feed,tmrx_channel,signoff,6447d0c+patch,0.740,,0.044,,,,
r30_channel_gate_split,tmrx_channel,gds,f308af7,0.167,,0.049,0,0,387603,21885
r30_channel_gate_split,tmrx_channel,signoff,f308af7,0.410,,0.040,,,,
r31_release_from_clean,tmrx_channel,gds,f308af7,0.167,,0.049,0,0,387603,21885
r31_release_from_clean,tmrx_channel,signoff,f308af7,0.410,,0.040,,,,
r31_release_from_clean,tmrx,gds,f308af7,0.060,,0.059,0,0,335662,25339
r31_release_from_clean,tmrx,signoff,f308af7,0.285,,0.083,,,,
r32_reset_crossings_and_lock_apply,tmrx_channel,gds,68e4559,0.167,,0.049,0,0,387603,21885
r32_reset_crossings_and_lock_apply,tmrx_channel,signoff,68e4559,0.410,,0.040,,,,
r32_reset_crossings_and_lock_apply,tmrx,gds,68e4559,-0.056,,0.098,0,0,336889,25556
r32_reset_crossings_and_lock_apply,tmrx,signoff,68e4559,0.033,,0.085,,,,
r33_release_from_clean,tmrx_channel,gds,68e4559,0.167,,0.049,0,0,387603,21885
r33_release_from_clean,tmrx_channel,signoff,68e4559,0.410,,0.040,,,,
r33_release_from_clean,tmrx,gds,68e4559,-0.056,,0.098,0,0,336889,25556
r33_release_from_clean,tmrx,signoff,68e4559,0.033,,0.085,,,,
r34_core_reset_gates,tmrx_channel,gds,9c1c508,0.118,,0.017,0,0,389724,22011
r34_core_reset_gates,tmrx_channel,signoff,9c1c508,0.329,,0.036,,,,
r34_core_reset_gates,tmrx,gds,9c1c508,-0.029,,0.091,0,0,340650,25766
r34_core_reset_gates,tmrx,signoff,9c1c508,0.134,,0.076,,,,
r39_release_runs,tmrx_channel,gds,42b8a71,0.274,,0.048,0,0,390762,22115
r39_release_runs,tmrx_channel,signoff,42b8a71,0.486,,0.039,,,,
r39_release_runs,tmrx,gds,42b8a71,-0.062,,0.085,0,0,339358,25717
r39_release_runs,tmrx,signoff,42b8a71,0.146,,0.100,,,,
