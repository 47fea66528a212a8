name,figure,value
godwit_trg,bench_cycles,30611
godwit_trg,bench_hits_per_cycle,0.5
godwit_trg,bench_matcher_lookups_per_cycle,1
godwit_trg,cell_area_um2,568334
godwit_trg,cell_power_mw,26.0881
godwit_trg,core_area_um2,5.54643e+06
godwit_trg,die_area_um2,5.64855e+06
godwit_trg,excepted_endpoints,896
godwit_trg,exceptions,9
godwit_trg,hold_slack_ns,0.095648
godwit_trg,max_delays_ns,50
godwit_trg,period_ns,12
godwit_trg,power_mw,124.231
godwit_trg,setup_slack_ns,0.900324
godwit_trg,synth_cells,43911
godwit_trg,timed_endpoints,38812
godwit_trg,wire_length_um,3.0569e+06
godwit_trg_compact,bench_cycles,30611
godwit_trg_compact,bench_hits_per_cycle,0.5
godwit_trg_compact,bench_matcher_lookups_per_cycle,1
godwit_trg_compact,cell_area_um2,577028
godwit_trg_compact,cell_power_mw,26.3774
godwit_trg_compact,core_area_um2,4.1701e+06
godwit_trg_compact,die_area_um2,4.25871e+06
godwit_trg_compact,excepted_endpoints,896
godwit_trg_compact,exceptions,9
godwit_trg_compact,hold_slack_ns,0.094334
godwit_trg_compact,max_delays_ns,50
godwit_trg_compact,period_ns,12
godwit_trg_compact,power_mw,124.52
godwit_trg_compact,setup_slack_ns,0.994222
godwit_trg_compact,synth_cells,43911
godwit_trg_compact,timed_endpoints,38818
godwit_trg_compact,wire_length_um,3.2603e+06
godwit_trg_compact_eco,bench_cycles,30611
godwit_trg_compact_eco,bench_hits_per_cycle,0.5
godwit_trg_compact_eco,bench_matcher_lookups_per_cycle,1
godwit_trg_compact_eco,cell_area_um2,577028
godwit_trg_compact_eco,cell_power_mw,26.4266
godwit_trg_compact_eco,core_area_um2,4.1701e+06
godwit_trg_compact_eco,die_area_um2,4.25871e+06
godwit_trg_compact_eco,eco_cells_changed,0
godwit_trg_compact_eco,excepted_endpoints,920
godwit_trg_compact_eco,exceptions,9
godwit_trg_compact_eco,hold_slack_ns,0.094385
godwit_trg_compact_eco,max_delays_ns,50
godwit_trg_compact_eco,period_ns,12
godwit_trg_compact_eco,power_mw,124.569
godwit_trg_compact_eco,setup_slack_ns,0.967198
godwit_trg_compact_eco,synth_cells,43782
godwit_trg_compact_eco,timed_endpoints,38842
godwit_trg_compact_eco,wire_length_um,3.29293e+06
godwit_trg_eco,bench_cycles,30611
godwit_trg_eco,bench_hits_per_cycle,0.5
godwit_trg_eco,bench_matcher_lookups_per_cycle,1
godwit_trg_eco,cell_area_um2,568334
godwit_trg_eco,cell_power_mw,26.1324
godwit_trg_eco,core_area_um2,5.54643e+06
godwit_trg_eco,die_area_um2,5.64855e+06
godwit_trg_eco,eco_cells_changed,0
godwit_trg_eco,excepted_endpoints,920
godwit_trg_eco,exceptions,9
godwit_trg_eco,hold_slack_ns,0.095515
godwit_trg_eco,max_delays_ns,50
godwit_trg_eco,period_ns,12
godwit_trg_eco,power_mw,124.275
godwit_trg_eco,setup_slack_ns,0.88682
godwit_trg_eco,synth_cells,43782
godwit_trg_eco,timed_endpoints,38836
godwit_trg_eco,wire_length_um,3.08614e+06
godwit_trg_fast,bench_cycles,30674
godwit_trg_fast,bench_hits_per_cycle,0.5
godwit_trg_fast,bench_matcher_lookups_per_cycle,1
godwit_trg_fast,cell_area_um2,571056
godwit_trg_fast,cell_power_mw,31.9056
godwit_trg_fast,core_area_um2,5.54643e+06
godwit_trg_fast,die_area_um2,5.64855e+06
godwit_trg_fast,excepted_endpoints,896
godwit_trg_fast,exceptions,9
godwit_trg_fast,hold_slack_ns,0.092622
godwit_trg_fast,max_delays_ns,48
godwit_trg_fast,period_ns,10
godwit_trg_fast,power_mw,149.65
godwit_trg_fast,setup_slack_ns,0.688452
godwit_trg_fast,synth_cells,47565
godwit_trg_fast,timed_endpoints,38814
godwit_trg_fast,wire_length_um,3.04908e+06
godwit_trg_fast_eco,bench_cycles,30674
godwit_trg_fast_eco,bench_hits_per_cycle,0.5
godwit_trg_fast_eco,bench_matcher_lookups_per_cycle,1
godwit_trg_fast_eco,cell_area_um2,571056
godwit_trg_fast_eco,cell_power_mw,31.9561
godwit_trg_fast_eco,core_area_um2,5.54643e+06
godwit_trg_fast_eco,die_area_um2,5.64855e+06
godwit_trg_fast_eco,eco_cells_changed,0
godwit_trg_fast_eco,excepted_endpoints,920
godwit_trg_fast_eco,exceptions,9
godwit_trg_fast_eco,hold_slack_ns,0.092622
godwit_trg_fast_eco,max_delays_ns,48
godwit_trg_fast_eco,period_ns,10
godwit_trg_fast_eco,power_mw,149.701
godwit_trg_fast_eco,setup_slack_ns,0.462326
godwit_trg_fast_eco,synth_cells,47090
godwit_trg_fast_eco,timed_endpoints,38838
godwit_trg_fast_eco,wire_length_um,3.08088e+06
