name,figure,value
asd_bank,bench_cycles_per_codeword,2584
asd_bank,cell_area_um2,2211.54
asd_bank,core_area_um2,4466.95
asd_bank,die_area_um2,4763.21
asd_bank,excepted_endpoints,0
asd_bank,exceptions,2
asd_bank,hold_slack_ns,0.012052
asd_bank,period_ns,1.2048
asd_bank,power_mw,28.1819
asd_bank,setup_slack_ns,0.134872
asd_bank,synth_cells,13441
asd_bank,timed_endpoints,7856
asd_bank,wire_length_um,96494.1
asd_bank_900,bench_cycles_per_codeword,2584
asd_bank_900,cell_area_um2,2277.19
asd_bank_900,core_area_um2,4466.95
asd_bank_900,die_area_um2,4763.21
asd_bank_900,excepted_endpoints,0
asd_bank_900,exceptions,2
asd_bank_900,hold_slack_ns,0.012271
asd_bank_900,period_ns,1.1111
asd_bank_900,power_mw,30.5892
asd_bank_900,setup_slack_ns,0.071805
asd_bank_900,synth_cells,13455
asd_bank_900,timed_endpoints,7856
asd_bank_900,wire_length_um,96154.6
asd_factor,bench_cycles_per_codeword,2584
asd_factor,cell_area_um2,4585.96
asd_factor,core_area_um2,10271.3
asd_factor,die_area_um2,10749.3
asd_factor,excepted_endpoints,0
asd_factor,exceptions,2
asd_factor,hold_slack_ns,0.010697
asd_factor,period_ns,1.2048
asd_factor,power_mw,24.5936
asd_factor,setup_slack_ns,0.076694
asd_factor,synth_cells,27727
asd_factor,timed_endpoints,18930
asd_factor,wire_length_um,258618
asd_factor_900,bench_cycles_per_codeword,2584
asd_factor_900,cell_area_um2,4655.12
asd_factor_900,core_area_um2,10271.3
asd_factor_900,die_area_um2,10749.3
asd_factor_900,excepted_endpoints,0
asd_factor_900,exceptions,2
asd_factor_900,hold_slack_ns,0.011737
asd_factor_900,period_ns,1.1111
asd_factor_900,power_mw,26.6456
asd_factor_900,setup_slack_ns,0.045197
asd_factor_900,synth_cells,27949
asd_factor_900,timed_endpoints,18930
asd_factor_900,wire_length_um,254669
asd_top,bench_cycles_per_codeword,2584
asd_top,cell_area_um2,6304.61
asd_top,core_area_um2,51442.9
asd_top,die_area_um2,52488
asd_top,excepted_endpoints,326
asd_top,exceptions,8
asd_top,hold_slack_ns,0.01299
asd_top,max_delays_ns,1.2048
asd_top,period_ns,1.2048
asd_top,power_mw,158.639
asd_top,setup_slack_ns,0.104943
asd_top,synth_cells,32140
asd_top,timed_endpoints,31400
asd_top,wire_length_um,428093
asd_top_900,bench_cycles_per_codeword,2584
asd_top_900,cell_area_um2,6147.39
asd_top_900,core_area_um2,51442.9
asd_top_900,die_area_um2,52488
asd_top_900,excepted_endpoints,326
asd_top_900,exceptions,8
asd_top_900,hold_slack_ns,0.013703
asd_top_900,max_delays_ns,1.1111
asd_top_900,period_ns,1.1111
asd_top_900,power_mw,171.965
asd_top_900,setup_slack_ns,0.098095
asd_top_900,synth_cells,32369
asd_top_900,timed_endpoints,31400
asd_top_900,wire_length_um,442850
asd_top_eco,bench_cycles_per_codeword,2584
asd_top_eco,cell_area_um2,6418.16
asd_top_eco,core_area_um2,51442.9
asd_top_eco,die_area_um2,52488
asd_top_eco,excepted_endpoints,326
asd_top_eco,exceptions,8
asd_top_eco,hold_slack_ns,0.013135
asd_top_eco,max_delays_ns,1.2048
asd_top_eco,period_ns,1.2048
asd_top_eco,power_mw,158.489
asd_top_eco,setup_slack_ns,0.086077
asd_top_eco,synth_cells,32640
asd_top_eco,timed_endpoints,31400
asd_top_eco,wire_length_um,414485
