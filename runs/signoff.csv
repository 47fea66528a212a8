name,figure,value
godwit_trg,bench_cycles,30611
godwit_trg,bench_hits_per_cycle,0.5
godwit_trg,bench_matcher_lookups_per_cycle,1
godwit_trg,cell_area_um2,570196
godwit_trg,core_area_um2,5.54643e+06
godwit_trg,die_area_um2,5.64855e+06
godwit_trg,excepted_endpoints,896
godwit_trg,exceptions,9
godwit_trg,hold_slack_ns,0.091387
godwit_trg,max_delays_ns,50
godwit_trg,period_ns,12
godwit_trg,power_mw,150.761
godwit_trg,setup_slack_ns,1.41959
godwit_trg,synth_cells,43520
godwit_trg,timed_endpoints,38500
godwit_trg,wire_length_um,2.92994e+06
godwit_trg_eco,bench_cycles,30611
godwit_trg_eco,bench_hits_per_cycle,0.5
godwit_trg_eco,bench_matcher_lookups_per_cycle,1
godwit_trg_eco,cell_area_um2,570196
godwit_trg_eco,core_area_um2,5.54643e+06
godwit_trg_eco,die_area_um2,5.64855e+06
godwit_trg_eco,eco_cells_changed,0
godwit_trg_eco,excepted_endpoints,920
godwit_trg_eco,exceptions,9
godwit_trg_eco,hold_slack_ns,0.090693
godwit_trg_eco,max_delays_ns,50
godwit_trg_eco,period_ns,12
godwit_trg_eco,power_mw,150.793
godwit_trg_eco,setup_slack_ns,0.681267
godwit_trg_eco,synth_cells,43486
godwit_trg_eco,timed_endpoints,38524
godwit_trg_eco,wire_length_um,2.954e+06
