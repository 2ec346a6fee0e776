name,figure,value
aarhus_eq,bench_cycles,4985
aarhus_eq,bench_symbols_per_cycle,8
aarhus_eq,cell_area_um2,5375.75
aarhus_eq,core_area_um2,116923
aarhus_eq,die_area_um2,117745
aarhus_eq,excepted_endpoints,40
aarhus_eq,exceptions,5
aarhus_eq,hold_slack_ns,0.017667
aarhus_eq,period_ns,0.941
aarhus_eq,power_mw,219.359
aarhus_eq,setup_slack_ns,0.026347
aarhus_eq,synth_cells,31076
aarhus_eq,timed_endpoints,23678
aarhus_eq,wire_length_um,268098
subcarrier_eq,bench_cycles,4985
subcarrier_eq,bench_symbols_per_cycle,8
subcarrier_eq,cell_area_um2,8730.2
subcarrier_eq,core_area_um2,15960
subcarrier_eq,die_area_um2,16521.5
subcarrier_eq,excepted_endpoints,0
subcarrier_eq,exceptions,3
subcarrier_eq,hold_slack_ns,0.017564
subcarrier_eq,period_ns,0.941
subcarrier_eq,power_mw,48.0334
subcarrier_eq,setup_slack_ns,0.00577
subcarrier_eq,synth_cells,61785
subcarrier_eq,timed_endpoints,24805
subcarrier_eq,wire_length_um,403268
