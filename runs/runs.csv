run,level,stage,wns_ps,tns_ps,hold_ps,overflow_edges,drc,cell_area_um2
bank_first_placement,asd_bank,5_dplace,172.7,0,-6.4,0,not routed,1870.3
top_scan_enable_budget_40pct,asd_top,5_dplace,-485.0,-95561.2,,,not routed,6548.0
top_scan_enable_budget_0,asd_top,5_dplace,-71.3,-90.8,,,not routed,6395.1
top_scan_enable_budget_25pct,asd_top,5_dplace,-159.2,-19390.4,,,not routed,6406.7
top_place_density_050,asd_top,5_dplace,-51.4,-51.4,15.9,7,not routed,6758.8
top_place_density_070,asd_top,5_dplace,-51.1,-71.1,,1,not routed,6444.5
placement_timing_repair,asd_bank,5_dplace,177.5,0,-9.2,0,not routed,1868.1
placement_timing_repair,asd_factor,5_dplace,68.1,0,-9.2,1,not routed,4350.9
placement_timing_repair,asd_top,5_dplace,86.5,0,16.3,157,not routed,6581.6
top_partition_parameters,asd_bank,5_dplace,186.4,0,-9.1,0,not routed,2074.7
top_partition_parameters,asd_factor,5_dplace,42.1,0,-9.3,0,not routed,4470.9
top_spine_congestion_20um,asd_top,5_dplace,86.5,0,16.3,157,not routed,6581.6
top_spine_congestion_region40,asd_top,5_dplace,51.8,0,16.3,3417,not routed,6761.4
top_spine_congestion_region100,asd_top,5_dplace,79.2,0,39.5,4910,not routed,6702.3
top_spine_congestion_24um,asd_top,5_dplace,129.9,0,41.3,38,not routed,6602.3
top_spine_congestion_35um,asd_top,5_dplace,60.5,0,-9.2,0,not routed,6440.7
top_ir_estimate,asd_top,5_dplace,86.5,0,16.3,157,not routed,6581.6
partition_ir_5p4,asd_bank,5_dplace,186.4,0,-9.1,0,not routed,2074.7
partition_ir_2p7,asd_bank,5_dplace,186.4,0,-9.1,0,not routed,2074.7
partition_ir_5p4,asd_factor,5_dplace,42.1,0,-9.3,0,not routed,4470.9
partition_ir_2p7,asd_factor,5_dplace,59.7,0,-8.7,0,not routed,4449.5
top_grid_2p7_spine35,asd_top,5_dplace,109.1,0,-9.5,0,not routed,6643.2
lanes18_placement,asd_bank,5_dplace,186.4,0,-9.1,0,not routed,2074.7
lanes18_placement,asd_factor,5_dplace,66.1,0,-8.6,0,not routed,4459.8
lanes18_placement,asd_top,5_dplace,124.6,0,16.1,0,not routed,6262.2
memory_clock_shared_leaf,asd_bank,final,144.1,0,10.0,0,0,2250.6
memory_clock_own_leaf,asd_bank,final,131.3,0,8.8,0,0,2229.6
memory_clock_own_leaf,asd_factor,final,33.7,0,12.2,41,0,4579.0
memory_clock_strong_leaf,asd_bank,final,136.7,0,10.7,0,0,2213.3
memory_clock_strong_leaf,asd_factor,final,31.2,0,10.9,40,0,4549.8
top_routed_views,asd_top,5_dplace,86.2,0,11.0,,not routed,6241.3
top_routed_views,asd_top,6_clock,40.7,0,10.0,,not routed,6358.8
top_route_reserve_25,asd_top,7_groute,-2460.4,-3546193.6,,4743,not routed,6358.8
top_route_crosstalk_cures,asd_top,7_groute,-2690.4,-3542319.8,,223,not routed,6358.8
top_route_first,asd_top,6_clock,84.6,0,10.0,,not routed,6013.8
top_route_first,asd_top,7_groute,95.1,0,11.4,138,not routed,6236.5
top_route_first,asd_top,final,108.9,0,7.9,138,0,6236.5
bank_signoff_second,asd_bank,final,166.3,0,10.5,0,0,2213.3
factor_signoff_first,asd_factor,final,51.9,0,11.0,40,0,4549.8
partition_ir_memories,asd_bank,final,138.5,0,10.7,0,0,2213.4
partition_ir_memories,asd_factor,final,30.1,0,12.4,41,0,4557.6
top_route_memory_grid,asd_top,5_dplace,122.4,0,10.6,,not routed,6249.4
top_route_memory_grid,asd_top,6_clock,49.1,0,10.1,,not routed,6075.9
top_route_memory_grid,asd_top,7_groute,80.9,0,11.8,164,not routed,6330.1
top_route_memory_grid,asd_top,final,108.1,0,9.2,164,0,6330.1
bank_signoff_third,asd_bank,final,167.1,0,10.4,0,0,2213.4
factor_signoff_second,asd_factor,final,37.4,0,12.0,41,0,4557.6
top_signoff_try,asd_top,final,118.0,0,9.0,164,0,6330.1
top_eco_first,asd_top,final,108.1,0,9.2,164,0,6330.3
pass_first,asd_bank,final,138.5,0,10.7,0,0,2213.4
pass_first,asd_factor,final,30.1,0,12.4,41,0,4557.6
pass_first,asd_top,final,108.1,0,9.2,164,0,6330.3
pass_rebudget,asd_bank,final,135.5,0,10.0,0,0,2193.1
pass_rebudget,asd_factor,final,25.5,0,14.4,4285,0,4662.7
pass_rebudget,asd_top,final,33.8,0,3.7,23,0,6252.8
pass_final,asd_top,final,60.5,0,7.0,51,0,6198.6
closure_factor_pins,asd_factor,final,,,,36,439,4575.6
closure_factor_macro_tracks,asd_factor,final,66.6,0,12.4,20,0,4565.8
closure_factor_density_056,asd_factor,final,31.7,0,13.4,21,0,
closure_outline,asd_top,final,76.7,0,10.1,,,6311.2
closure_balance_groute,asd_top,final,118.1,0,10.3,,,
closure_balance_tree,asd_top,final,80.4,0,10.3,,,
closure_eco_hold,asd_bank,final,129.4,0,12.2,0,0,2211.5
closure_eco_hold,asd_factor,final,63.7,0,12.4,20,0,4565.8
closure_eco_hold,asd_top,final,58.2,0,15.6,11,0,6247.5
closure_pass_clean,asd_bank,final,129.4,0,12.2,0,0,2211.5
closure_pass_clean,asd_factor,final,63.7,0,12.4,20,0,4565.8
closure_pass_clean,asd_top,final,119.4,0,12.7,29,0,6240.4
whole_pass_6fdf7ef,asd_bank,final,134.2,0,12.1,0,0,2211.5
whole_pass_6fdf7ef,asd_factor,final,73.4,0,11.3,20,0,4565.8
whole_pass_6fdf7ef,asd_top,final,95.7,0,14.9,20,0,6345.7
closure_factor_reserve_placed,asd_factor,7_groute,31.1,0,13.8,36,not routed,4619.9
closure_factor_reserve_routability,asd_factor,7_groute,18.9,0,12.7,30,not routed,4603.0
closure_factor_unweighted,asd_factor,7_groute,36.1,0,13.4,0,not routed,4586.0
closure_top_unweighted,asd_top,7_groute,69.7,0,10.3,9,not routed,6386.0
whole_pass_880f727,asd_bank,final,134.2,0,12.1,0,0,2211.5
whole_pass_880f727,asd_factor,final,72.9,0,10.7,0,0,4586.0
whole_pass_880f727,asd_top,final,93.0,0,15.8,14,0,6340.0
top_column_channel_before,asd_top,7_groute,58.0,0,10.6,14,not routed,6296.2
top_column_channel_before,asd_top,final,93.0,0,15.8,14,0,6340.0
top_column_channel,asd_top,7_groute,67.5,0,11.1,5,not routed,6366.0
top_column_channel,asd_top,final,84.7,0,13.2,5,0,6418.1
whole_pass_5426568,asd_bank,final,134.2,0,12.1,0,0,2211.5
whole_pass_5426568,asd_factor,final,72.9,0,10.7,0,0,4586.0
whole_pass_5426568,asd_top,final,84.7,0,13.2,5,0,6418.1
pass_4d81a23,asd_bank,final,134.2,0,12.1,0,0,2211.5
pass_4d81a23,asd_factor,final,72.9,0,10.7,0,0,4586.0
pass_4d81a23,asd_top,final,84.7,0,13.2,5,0,6418.1
eco_reset_stretch_4d81a23,asd_top,final,84.7,0,13.2,5,0,6418.2
top_release_15_a055d95,asd_top,final,98.4,0,13.0,5,0,6304.6
top_release_15_900_a055d95,asd_top,final,98.3,0,13.7,4,0,6147.3
top_pin_rebalance_900_a7eb3be,asd_top,final,98.0,0,13.7,4,0,6147.4
pass_7a8a374,asd_top,final,98.4,0,13.0,5,0,6304.6
pass_7a8a374_900,asd_top,final,98.0,0,13.7,4,0,6147.4
