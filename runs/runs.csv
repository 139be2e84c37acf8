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
