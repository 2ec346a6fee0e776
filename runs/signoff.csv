name,figure,value
aarhus_eq,bench_cycles,4985
aarhus_eq,bench_symbols_per_cycle,8
aarhus_eq,cell_area_um2,5347.48
aarhus_eq,core_area_um2,116923
aarhus_eq,die_area_um2,117745
aarhus_eq,excepted_endpoints,0
aarhus_eq,exceptions,3
aarhus_eq,hold_slack_ns,0.009354
aarhus_eq,period_ns,0.941
aarhus_eq,power_mw,220.167
aarhus_eq,setup_slack_ns,0.009958
aarhus_eq,synth_cells,31469
aarhus_eq,timed_endpoints,23718
aarhus_eq,wire_length_um,269450
subcarrier_eq,bench_cycles,4985
subcarrier_eq,bench_symbols_per_cycle,8
subcarrier_eq,cell_area_um2,8711.14
subcarrier_eq,core_area_um2,15960
subcarrier_eq,die_area_um2,16521.5
subcarrier_eq,excepted_endpoints,0
subcarrier_eq,exceptions,3
subcarrier_eq,hold_slack_ns,0.015133
subcarrier_eq,period_ns,0.941
subcarrier_eq,power_mw,48.3102
subcarrier_eq,setup_slack_ns,0.01107
subcarrier_eq,synth_cells,61664
subcarrier_eq,timed_endpoints,24810
subcarrier_eq,wire_length_um,408344
