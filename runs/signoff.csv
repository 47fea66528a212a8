name,figure,value
godwit_trg,bench_cycles,30611
godwit_trg,bench_hits_per_cycle,0.5
godwit_trg,bench_matcher_lookups_per_cycle,1
godwit_trg,cell_area_um2,652413
godwit_trg,cell_power_mw,28.0728
godwit_trg,core_area_um2,5.54643e+06
godwit_trg,die_area_um2,5.64855e+06
godwit_trg,excepted_endpoints,896
godwit_trg,exceptions,9
godwit_trg,hold_slack_ns,0.085777
godwit_trg,max_delays_ns,50
godwit_trg,period_ns,12
godwit_trg,power_mw,126.216
godwit_trg,setup_slack_ns,0.993734
godwit_trg,synth_cells,51312
godwit_trg,timed_endpoints,43872
godwit_trg,wire_length_um,3.77785e+06
godwit_trg_compact,bench_cycles,30611
godwit_trg_compact,bench_hits_per_cycle,0.5
godwit_trg_compact,bench_matcher_lookups_per_cycle,1
godwit_trg_compact,cell_area_um2,662231
godwit_trg_compact,cell_power_mw,29.4817
godwit_trg_compact,core_area_um2,4.1701e+06
godwit_trg_compact,die_area_um2,4.25871e+06
godwit_trg_compact,excepted_endpoints,896
godwit_trg_compact,exceptions,9
godwit_trg_compact,hold_slack_ns,0.095921
godwit_trg_compact,max_delays_ns,50
godwit_trg_compact,period_ns,12
godwit_trg_compact,power_mw,127.624
godwit_trg_compact,setup_slack_ns,0.278368
godwit_trg_compact,synth_cells,51312
godwit_trg_compact,timed_endpoints,43844
godwit_trg_compact,wire_length_um,3.99869e+06
godwit_trg_compact_eco,bench_cycles,30611
godwit_trg_compact_eco,bench_hits_per_cycle,0.5
godwit_trg_compact_eco,bench_matcher_lookups_per_cycle,1
godwit_trg_compact_eco,cell_area_um2,662231
godwit_trg_compact_eco,cell_power_mw,29.5289
godwit_trg_compact_eco,core_area_um2,4.1701e+06
godwit_trg_compact_eco,die_area_um2,4.25871e+06
godwit_trg_compact_eco,eco_cells_changed,0
godwit_trg_compact_eco,excepted_endpoints,920
godwit_trg_compact_eco,exceptions,9
godwit_trg_compact_eco,hold_slack_ns,0.094975
godwit_trg_compact_eco,max_delays_ns,50
godwit_trg_compact_eco,period_ns,12
godwit_trg_compact_eco,power_mw,127.671
godwit_trg_compact_eco,setup_slack_ns,0.280052
godwit_trg_compact_eco,synth_cells,51353
godwit_trg_compact_eco,timed_endpoints,43868
godwit_trg_compact_eco,wire_length_um,4.03094e+06
godwit_trg_eco,bench_cycles,30611
godwit_trg_eco,bench_hits_per_cycle,0.5
godwit_trg_eco,bench_matcher_lookups_per_cycle,1
godwit_trg_eco,cell_area_um2,652413
godwit_trg_eco,cell_power_mw,28.1141
godwit_trg_eco,core_area_um2,5.54643e+06
godwit_trg_eco,die_area_um2,5.64855e+06
godwit_trg_eco,eco_cells_changed,0
godwit_trg_eco,excepted_endpoints,920
godwit_trg_eco,exceptions,9
godwit_trg_eco,hold_slack_ns,0.086328
godwit_trg_eco,max_delays_ns,50
godwit_trg_eco,period_ns,12
godwit_trg_eco,power_mw,126.257
godwit_trg_eco,setup_slack_ns,0.690934
godwit_trg_eco,synth_cells,51353
godwit_trg_eco,timed_endpoints,43896
godwit_trg_eco,wire_length_um,3.8095e+06
godwit_trg_fast,bench_cycles,30674
godwit_trg_fast,bench_hits_per_cycle,0.5
godwit_trg_fast,bench_matcher_lookups_per_cycle,1
godwit_trg_fast,cell_area_um2,676785
godwit_trg_fast,cell_power_mw,35.0086
godwit_trg_fast,core_area_um2,5.54643e+06
godwit_trg_fast,die_area_um2,5.64855e+06
godwit_trg_fast,excepted_endpoints,896
godwit_trg_fast,exceptions,9
godwit_trg_fast,hold_slack_ns,0.02646
godwit_trg_fast,max_delays_ns,48
godwit_trg_fast,period_ns,10
godwit_trg_fast,power_mw,152.755
godwit_trg_fast,setup_slack_ns,0.855928
godwit_trg_fast,synth_cells,56766
godwit_trg_fast,timed_endpoints,43878
godwit_trg_fast,wire_length_um,3.77983e+06
godwit_trg_fast_eco,bench_cycles,30674
godwit_trg_fast_eco,bench_hits_per_cycle,0.5
godwit_trg_fast_eco,bench_matcher_lookups_per_cycle,1
godwit_trg_fast_eco,cell_area_um2,676785
godwit_trg_fast_eco,cell_power_mw,35.047
godwit_trg_fast_eco,core_area_um2,5.54643e+06
godwit_trg_fast_eco,die_area_um2,5.64855e+06
godwit_trg_fast_eco,eco_cells_changed,0
godwit_trg_fast_eco,excepted_endpoints,920
godwit_trg_fast_eco,exceptions,9
godwit_trg_fast_eco,hold_slack_ns,0.026402
godwit_trg_fast_eco,max_delays_ns,48
godwit_trg_fast_eco,period_ns,10
godwit_trg_fast_eco,power_mw,152.794
godwit_trg_fast_eco,setup_slack_ns,0.441585
godwit_trg_fast_eco,synth_cells,55492
godwit_trg_fast_eco,timed_endpoints,43902
godwit_trg_fast_eco,wire_length_um,3.81072e+06
