run,stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2
agg_lane_place_1,synth,,,,,,3104
agg_lane_place_1,place_hs,-97.4,-97.4,29.2,,,3244
agg_lane_place_1,place_ls,-97.4,-97.4,29.2,,,3244
agg_lane_place_2,synth,,,,,,3737
agg_lane_place_2,place_hs,74.7,0.0,27.3,,,4006
agg_lane_place_2,place_ls,444.9,0.0,27.3,,,4006
agg_lane_cts,cts_hs,52.2,0.0,10.0,,,4160
agg_lane_cts,cts_ls,428.6,0.0,10.0,,,4160
agg_lane_route_1,grt,38.7,0.0,10.0,0,,
agg_lane_route_1,route,,,,,0,
agg_lane_route_1,final_hs,49.1,0.0,7.1,,0,4154
agg_lane_route_1,final_shift,49.1,0.0,-1.0,,0,4154
agg_lane_route_2,grt,7.4,0.0,10.0,0,,
agg_lane_route_2,route,,,,,0,
agg_lane_route_2,final_hs,13.1,0.0,5.0,,0,4160
agg_lane_route_2,final_ls,425.1,0.0,5.0,,0,4160
agg_lane_route_2,final_shift,13.1,0.0,5.0,,0,4160
newmarket_agg_place,synth,,,,,,3624
newmarket_agg_place,place_hs,2.9,0.0,48.5,0,,4356
newmarket_agg_place,place_ls,377.5,0.0,48.5,0,,4356
newmarket_agg_route,cts_hs,-68.3,-4613.8,13.0,,,
newmarket_agg_route,cts_ls,99.5,0.0,13.0,,,
newmarket_agg_route,cts_hs_fast,141.2,0.0,0.8,,,
newmarket_agg_route,grt,-90.5,-9186.5,-95.3,0,,
agg_lane_signoff,grt,,,,0,,
agg_lane_signoff,final_hs,27.3,0.0,6.2,,0,3483
agg_lane_signoff,final_ls,432.0,0.0,6.2,,0,3483
agg_lane_signoff,final_shift,27.3,0.0,6.2,,0,3483
newmarket_agg_route_2,cts_hs,2.0,0.0,6.9,,,
newmarket_agg_route_2,cts_hs_fast,188.7,0.0,2.8,,,
newmarket_agg_route_2,grt,2.0,0.0,2.8,0,,
newmarket_agg_route_3_a,cts_hs,0.2,0.0,6.2,,,
newmarket_agg_route_3_a,cts_hs_fast,190.0,0.0,-5.7,,,
newmarket_agg_route_3_a,grt,,,,0,,
newmarket_agg_route_3_a,droute_pass1,,,,,3667,
newmarket_agg_route_3_b,cts_hs,-27.3,-1583.4,6.2,,,
newmarket_agg_route_3_b,cts_hs_fast,160.9,0.0,0.2,,,
newmarket_agg_route_3_b,grt,,,,0,,
newmarket_agg_route_3_b,droute_pass1,,,,,3698,
newmarket_agg_route_3_c,cts_hs,0.9,0.0,-4.7,,,
newmarket_agg_route_3_c,cts_hs_fast,219.8,0.0,-28.7,,,
newmarket_agg_route_3_c,grt,,,,0,,
newmarket_agg_route_3_c,droute_pass0,,,,,16906,
newmarket_agg_route_3_c,droute_pass1,,,,,3002,
newmarket_agg_signoff_1,cts_hs,-6.3,-208.1,6.7,,,
newmarket_agg_signoff_1,cts_hs_fast,183.4,0.0,-7.5,,,
newmarket_agg_signoff_1,grt,,,,0,,
newmarket_agg_signoff_1,droute_pass0,,,,,16708,
newmarket_agg_signoff_1,droute_pass1,,,,,3261,
newmarket_agg_signoff_1,droute_pass2,,,,,2593,
newmarket_agg_signoff_1,droute_pass3,,,,,300,
newmarket_agg_signoff_1,droute_pass4,,,,,34,
newmarket_agg_signoff_1,droute_pass5,,,,,15,
newmarket_agg_signoff_1,droute_pass6,,,,,10,
newmarket_agg_eco_1,eco_r1_slow_before,-48.1,-853.7,-22.5,,,
newmarket_agg_eco_1,eco_r2_fast_before,,,-16.7,,,
newmarket_agg_eco_1,eco_r3_shift_fast_before,,,-32.3,,,
newmarket_agg_eco_1,eco_r4_slow_before,1.9,0.0,2.8,,,
newmarket_agg_eco_1,eco_droute_pass0_at_30pct,,,,,539195,
newmarket_agg_eco_1,grt_repair_r1_slow_before,-61.6,-336.7,-25.4,,,
newmarket_agg_eco_1,grt_repair_r1_slow_after,0.2,0.0,15.1,,,
newmarket_agg_eco_1,grt_repair_r2_fast_after,,,-9.8,,,
newmarket_agg_eco_1,grt_repair_r3_shift_fast_after,,,-45.5,,,
newmarket_agg_eco_1,grt_repair_r4_slow_after,3.0,0.0,15.1,,,
newmarket_agg_eco_1,grt_repair_r3_shift_fast_after_7304621,,,15.0,,,
newmarket_agg_route_4,cts_hs_slow,22.2,0.0,-2.8,,,
newmarket_agg_route_4,cts_hs_fast,211.8,0.0,-18.6,,,
newmarket_agg_route_4,grt,,,,0,,
newmarket_agg_route_4,droute_pass0,,,,,17203,
newmarket_agg_route_4,droute_pass1,,,,,3533,
newmarket_agg_route_4,droute_pass2,,,,,2584,
newmarket_agg_route_4,droute_pass3,,,,,142,
newmarket_agg_route_4,droute_pass4,,,,,26,
newmarket_agg_route_4,droute_pass7,,,,,0,
newmarket_agg_route_4,final_hs_slow,-60.4,-340.3,-33.0,,,
newmarket_agg_signoff_2,grt,,,,0,,
newmarket_agg_signoff_2,grt_repaired_hs_slow,3.0,0.0,15.1,,,
newmarket_agg_signoff_2,grt_repaired_hs_fast,,,-9.8,,,
newmarket_agg_signoff_2,grt_repaired_shift_fast,,,-20.7,,,
newmarket_agg_signoff_2,droute_pass0,,,,,18024,
newmarket_agg_signoff_2,droute_pass1,,,,,3812,
newmarket_agg_signoff_2,droute_pass2,,,,,2800,
newmarket_agg_signoff_2,droute_pass3,,,,,277,
newmarket_agg_signoff_2,droute_pass4,,,,,59,
newmarket_agg_signoff_2,droute_pass5,,,,,24,
newmarket_agg_signoff_2,droute_pass6,,,,,11,
newmarket_agg_signoff_2,droute_pass7,,,,,6,
newmarket_agg_signoff_2,droute_pass8,,,,,6,
newmarket_agg_signoff_3,cts_hs_slow,22.2,0.0,-2.8,,,
newmarket_agg_signoff_3,cts_hs_fast,211.8,0.0,-18.6,,,
newmarket_agg_signoff_3,grt,,,,0,,
newmarket_agg_signoff_3,grt_repaired_hs_slow,3.0,0.0,15.1,,,
newmarket_agg_signoff_3,grt_repaired_hs_fast,,,-9.8,,,
newmarket_agg_signoff_3,grt_repaired_shift_fast,,,-20.7,,,
newmarket_agg_signoff_3,droute_pass0,,,,,18024,
newmarket_agg_signoff_3,droute_pass1,,,,,3812,
newmarket_agg_signoff_3,droute_pass2,,,,,2800,
newmarket_agg_signoff_3,final_hs_slow,-21.4,-45.8,-9.0,,,
newmarket_agg_signoff_3,signoff,-21.4,-45.8,-19.8,,2033,5840
newmarket_agg_signoff_3,trial_density_040_cts_hs_slow,8.1,0.0,-1.4,,,
newmarket_agg_signoff_3,trial_density_040_cts_hs_fast,192.8,0.0,-15.3,,,
newmarket_agg_signoff_3,trial_density_040_grt_hs_slow,-81.0,-14211.2,,0,,
newmarket_agg_signoff_3,trial_density_040_droute_pass0,,,,,14863,
newmarket_agg_signoff_4,cts_hs_slow,19.4,0.0,7.0,,,
newmarket_agg_signoff_4,cts_hs_fast,176.3,0.0,-0.1,,,
newmarket_agg_signoff_4,grt,,,,0,,
newmarket_agg_signoff_4,grt_repaired_hs_slow,2.2,0.0,7.0,,,
newmarket_agg_signoff_4,grt_repaired_hs_fast,,,9.3,,,
newmarket_agg_signoff_4,grt_repaired_shift_fast,,,0.0,,,
newmarket_agg_signoff_4,droute_pass0,,,,,20239,
newmarket_agg_signoff_4,droute_pass1,,,,,4052,
newmarket_agg_signoff_4,droute_pass2,,,,,3218,
newmarket_agg_signoff_4,droute_pass3,,,,,187,
newmarket_agg_signoff_4,droute_pass4,,,,,44,
newmarket_agg_signoff_4,droute_pass5,,,,,4,
newmarket_agg_signoff_4,droute_pass6,,,,,3,
newmarket_agg_signoff_4,droute_pass7,,,,,3,
newmarket_agg_signoff_4,droute_pass8,,,,,0,
newmarket_agg_signoff_4,final_hs_slow,-15.6,-89.2,-9.1,,,
newmarket_agg_signoff_4,signoff,-15.6,-89.2,-5.2,,4,4859
newmarket_agg_signoff_5,cts_hs_slow,16.4,0.0,-8.1,,,
newmarket_agg_signoff_5,cts_hs_fast,176.8,0.0,10.0,,,
newmarket_agg_signoff_5,grt,,,,0,,
newmarket_agg_signoff_5,grt_repaired_hs_slow,1.0,0.0,16.7,,,
newmarket_agg_signoff_5,grt_repaired_hs_fast,,,-0.9,,,
newmarket_agg_signoff_5,grt_repaired_shift_fast,,,2.8,,,
newmarket_agg_signoff_5,droute_pass0,,,,,21775,
newmarket_agg_signoff_5,droute_pass1,,,,,4040,
newmarket_agg_signoff_5,droute_pass2,,,,,3459,
newmarket_agg_signoff_5,droute_pass3,,,,,204,
newmarket_agg_signoff_5,droute_pass4,,,,,1,
newmarket_agg_signoff_5,droute_pass5,,,,,1,
newmarket_agg_signoff_5,droute_pass6,,,,,0,
newmarket_agg_signoff_5,final_hs_slow,-17.3,-17.5,-28.8,,,
newmarket_agg_signoff_5,signoff,-17.3,-36.2,-28.8,,0,4967
newmarket_agg_signoff_6,cts_hs_slow,16.4,0.0,-8.1,,,
newmarket_agg_signoff_6,cts_hs_fast,176.8,0.0,10.0,,,
newmarket_agg_signoff_6,grt,,,,0,,
newmarket_agg_signoff_6,grt_repaired_hs_slow,1.0,0.0,16.7,,,
newmarket_agg_signoff_6,grt_repaired_hs_fast,,,-0.9,,,
newmarket_agg_signoff_6,grt_repaired_shift_fast,,,2.8,,,
newmarket_agg_signoff_6,droute_pass0,,,,,21775,
newmarket_agg_signoff_6,droute_pass1,,,,,4040,
newmarket_agg_signoff_6,droute_pass2,,,,,3459,
newmarket_agg_signoff_6,droute_pass3,,,,,204,
newmarket_agg_signoff_6,droute_pass4,,,,,1,
newmarket_agg_signoff_6,droute_pass5,,,,,1,
newmarket_agg_signoff_6,droute_pass6,,,,,0,
newmarket_agg_signoff_6,eco_hold_droute_pass0,,,,,87,
newmarket_agg_signoff_6,eco_hold_droute_pass1,,,,,7,
newmarket_agg_signoff_6,eco_hold_droute_pass2,,,,,1,
newmarket_agg_signoff_6,eco_hold_droute_pass3,,,,,0,
newmarket_agg_signoff_6,eco_vt_hs_slow,16.0,0.0,15.1,,,
newmarket_agg_signoff_6,eco_vt_hs_fast,198.5,0.0,3.3,,,
newmarket_agg_signoff_6,final_hs_slow,16.0,0.0,-14.0,,,
newmarket_agg_signoff_6,signoff_hs,16.0,0.0,3.3,,0,4968
newmarket_agg_signoff_7,droute_pass0,,,,,21775,
newmarket_agg_signoff_7,droute_pass1,,,,,4040,
newmarket_agg_signoff_7,droute_pass2,,,,,3459,
newmarket_agg_signoff_7,droute_pass3,,,,,204,
newmarket_agg_signoff_7,droute_pass4,,,,,1,
newmarket_agg_signoff_7,droute_pass5,,,,,1,
newmarket_agg_signoff_7,droute_pass6,,,,,0,
newmarket_agg_signoff_7,eco_hold_droute_pass0,,,,,190,
newmarket_agg_signoff_7,eco_hold_droute_pass1,,,,,5,
newmarket_agg_signoff_7,eco_hold_droute_pass2,,,,,1,
newmarket_agg_signoff_7,eco_hold_droute_pass3,,,,,0,
newmarket_agg_signoff_7,eco_vt_hs_slow,9.8,0.0,15.1,,,
newmarket_agg_signoff_7,eco_vt_hs_fast,186.7,0.0,3.3,,,
newmarket_agg_signoff_7,final_hs_slow,16.0,0.0,-8.3,,,
newmarket_agg_signoff_7,signoff_hs,9.8,0.0,3.3,,0,4969
newmarket_agg_signoff_8,droute_pass0,,,,,21775,
newmarket_agg_signoff_8,droute_pass1,,,,,4040,
newmarket_agg_signoff_8,droute_pass2,,,,,3459,
newmarket_agg_signoff_8,droute_pass3,,,,,204,
newmarket_agg_signoff_8,droute_pass4,,,,,1,
newmarket_agg_signoff_8,droute_pass5,,,,,1,
newmarket_agg_signoff_8,droute_pass6,,,,,0,
newmarket_agg_signoff_8,eco_hold_droute_pass0,,,,,225,
newmarket_agg_signoff_8,eco_hold_droute_pass1,,,,,15,
newmarket_agg_signoff_8,eco_hold_droute_pass2,,,,,1,
newmarket_agg_signoff_8,eco_hold_droute_pass3,,,,,0,
newmarket_agg_signoff_8,eco_vt_hs_slow,2.4,0.0,15.1,,,
newmarket_agg_signoff_8,eco_vt_hs_fast,185.0,0.0,3.1,,,
newmarket_agg_signoff_8,final_hs_slow,16.0,0.0,15.1,,,
newmarket_agg_signoff_8,signoff_hs,2.4,0.0,3.1,,0,4970
newmarket_agg_route_5_a,droute_pass0,,,,,21775,
newmarket_agg_route_5_c,droute_pass0,,,,,21799,
newmarket_agg_signoff_9,droute_pass0,,,,,21775,
newmarket_agg_signoff_9,droute_pass1,,,,,4040,
newmarket_agg_signoff_9,droute_pass2,,,,,3459,
newmarket_agg_signoff_9,droute_pass3,,,,,204,
newmarket_agg_signoff_9,droute_pass4,,,,,1,
newmarket_agg_signoff_9,droute_pass5,,,,,1,
newmarket_agg_signoff_9,droute_pass6,,,,,0,
newmarket_agg_signoff_9,eco_hold_droute_pass0,,,,,225,
newmarket_agg_signoff_9,eco_hold_droute_pass1,,,,,15,
newmarket_agg_signoff_9,eco_hold_droute_pass2,,,,,1,
newmarket_agg_signoff_9,eco_hold_droute_pass3,,,,,0,
newmarket_agg_signoff_9,eco_vt_hs_slow,2.4,0.0,15.1,,,
newmarket_agg_signoff_9,eco_vt_hs_fast,185.0,0.0,3.1,,,
newmarket_agg_signoff_9,final_hs_slow,16.0,0.0,15.1,,,
newmarket_agg_signoff_9,signoff_hs,2.4,0.0,3.1,,0,4970
newmarket_agg_route_6_a,droute_pass0,,,,,21775,
newmarket_agg_route_6_a,droute_pass1,,,,,4040,
newmarket_agg_route_6_density,grt_repair1_hs_slow,-34.4,-840.9,-0.8,,,
newmarket_agg_route_6_density,droute_pass0,,,,,19173,
newmarket_agg_route_6_padding,droute_pass0,,,,,16541,
newmarket_agg_route_7_lattice,grt_repair1_hs_slow,-10.4,,,,,
newmarket_agg_route_7_lattice,grt_repair5_hs_slow,-8.2,,,,,
newmarket_agg_route_7_lattice,grt_gate_hs,17.3,,-4.0,,,
agg_lane_signoff_10_a,final_hs,37.4,0.0,2.0,,0,3689
agg_lane_signoff_10_b,grt,48.9,,10.0,0,,
agg_lane_signoff_10_b,final_hs,67.4,0.0,6.6,,0,3591
agg_lane_signoff_10_b,final_ls,445.1,0.0,6.6,,0,3591
agg_lane_signoff_11_a,final_hs,67.4,0.0,6.6,,0,3591
agg_lane_signoff_11_b,final_hs,67.4,0.0,6.6,,0,3591
newmarket_agg_signoff_11_a,cts_hs_slow,-29.3,,,,,
newmarket_agg_signoff_11_a,grt_round1_hs_slow,-67.3,,,,,
newmarket_agg_signoff_11_b,cts_hs_slow,-10.3,-313.7,7.5,,,
newmarket_agg_signoff_11_b,cts_hs_fast,160.6,0.0,8.6,,,
newmarket_agg_signoff_11_b,grt,,,,0,,
newmarket_agg_signoff_11_b,grt_repaired_hs_slow,-27.7,-1022.3,19.2,,,
newmarket_agg_signoff_11_b,grt_repaired_hs_fast,148.3,0.0,12.9,,,
newmarket_agg_signoff_11_b,grt_repaired_shift_fast,530.5,0.0,15.0,,,
newmarket_agg_signoff_11_b,grt_gate_hs_slow,-37.1,-1478.0,16.2,,,
newmarket_agg_signoff_11_b,grt_gate_hs_fast,158.2,0.0,-0.8,,,
newmarket_agg_signoff_11_b,droute_pass0,,,,,21043,
newmarket_agg_signoff_11_b,droute_pass1,,,,,3983,
newmarket_agg_route_8,grt,,,,0,,
newmarket_agg_route_8,grt_gate_hs_slow,-37.1,-1478.0,16.2,,,
newmarket_agg_route_8,grt_gate_hs_fast,158.2,0.0,-0.8,,,
newmarket_agg_route_8,droute_pass0,,,,,21043,
newmarket_agg_route_8,droute_pass1,,,,,3983,
newmarket_agg_route_8,eco_first_hs_fast,172.2,,-7.5,,,
newmarket_agg_route_8,eco_first_hs_slow,-17.2,,-2.4,,,
newmarket_agg_route_8,droute_resume_pass2_incremental,,,,,4706,
newmarket_agg_route_9,droute_resume_pass2_incremental,,,,,4706,
newmarket_agg_route_9,droute_resume_pass3,,,,,374,
newmarket_agg_route_9,droute_resume_pass4,,,,,162,
newmarket_agg_route_9,droute_resume_pass5,,,,,100,
newmarket_agg_route_9,droute_resume_pass6,,,,,24,
newmarket_agg_route_9,droute_resume_pass7,,,,,23,
agg_lane_signoff_12,final_hs,67.4,0.0,6.6,,0,3591
agg_lane_signoff_12,final_ls,445.1,0.0,6.6,,0,3591
newmarket_agg_signoff_12,cts_hs_slow,-10.3,-313.7,7.5,,,
newmarket_agg_signoff_12,cts_hs_fast,160.6,0.0,8.6,,,
newmarket_agg_signoff_12,grt,,,,0,,
newmarket_agg_signoff_12,grt_repaired_hs_slow,-27.7,-1022.3,19.2,,,
newmarket_agg_signoff_12,grt_repaired_hs_fast,148.3,0.0,12.9,,,
newmarket_agg_signoff_12,grt_repaired_shift_fast,530.5,0.0,15.0,,,
newmarket_agg_signoff_12,grt_gate_hs_slow,-37.1,-1478.0,16.2,,,
newmarket_agg_signoff_12,grt_gate_hs_fast,158.2,0.0,-0.8,,,
newmarket_agg_signoff_12,droute_pass0,,,,,21043,
newmarket_agg_signoff_12,droute_pass1,,,,,3983,
agg_lane_signoff_13,final_hs,67.4,0.0,6.6,,0,3591
agg_lane_signoff_13,final_ls,445.1,0.0,6.6,,0,3591
newmarket_agg_signoff_13,cts_hs_slow,-10.3,-313.7,7.5,,,
newmarket_agg_signoff_13,cts_hs_fast,160.6,0.0,8.6,,,
newmarket_agg_signoff_13,grt,,,,0,,
newmarket_agg_signoff_13,grt_repaired_hs_slow,-27.7,-1022.3,19.2,,,
newmarket_agg_signoff_13,grt_repaired_hs_fast,148.3,0.0,12.9,,,
newmarket_agg_signoff_13,grt_repaired_shift_fast,530.5,0.0,15.0,,,
newmarket_agg_signoff_13,grt_gate_hs_slow,-37.1,-1478.0,16.2,,,
newmarket_agg_signoff_13,grt_gate_hs_fast,158.2,0.0,-0.8,,,
newmarket_agg_signoff_13,droute_pass0,,,,,21043,
newmarket_agg_signoff_13,droute_pass1,,,,,3983,
newmarket_agg_signoff_13,droute_resume_incremental,,,,,4706,
newmarket_agg_signoff_13,droute_resume_pass2,,,,,3517,
newmarket_agg_signoff_13,droute_resume_pass3,,,,,326,
newmarket_agg_signoff_13,droute_resume_pass4,,,,,123,
newmarket_agg_signoff_13,droute_resume_pass5,,,,,53,
newmarket_agg_signoff_13,droute_resume_pass6,,,,,21,
newmarket_agg_signoff_13,droute_resume_pass7,,,,,8,
newmarket_agg_signoff_13,droute_resume_pass8,,,,,6,
newmarket_agg_signoff_13,droute_resume_pass9,,,,,6,
newmarket_agg_signoff_13,droute_resume_pass10,,,,,5,
newmarket_agg_signoff_13,droute_resume_pass11,,,,,5,
newmarket_agg_signoff_13,droute_resume_pass12,,,,,0,
newmarket_agg_signoff_13,eco_vt_hs_slow,13.5,0.0,5.2,,,
newmarket_agg_signoff_13,eco_vt_hs_fast,177.2,0.0,3.1,,,
newmarket_agg_signoff_13,final_hs_slow,13.5,0.0,5.2,,,
