name,figure,value
godwit_trg,cell_area_um2,619922
godwit_trg,core_area_um2,5.54643e+06
godwit_trg,die_area_um2,5.64855e+06
godwit_trg,excepted_endpoints,896
godwit_trg,exceptions,9
godwit_trg,hold_slack_ns,0.097491
godwit_trg,max_delays_ns,50
godwit_trg,period_ns,12
godwit_trg,setup_slack_ns,0.860449
godwit_trg,synth_cells,48231
godwit_trg,timed_endpoints,41266
godwit_trg,wire_length_um,3.48449e+06
godwit_trg_compact,cell_area_um2,625051
godwit_trg_compact,core_area_um2,4.1701e+06
godwit_trg_compact,die_area_um2,4.25871e+06
godwit_trg_compact,excepted_endpoints,896
godwit_trg_compact,exceptions,9
godwit_trg_compact,hold_slack_ns,0.095918
godwit_trg_compact,max_delays_ns,50
godwit_trg_compact,period_ns,12
godwit_trg_compact,setup_slack_ns,0.08966
godwit_trg_compact,synth_cells,48231
godwit_trg_compact,timed_endpoints,41268
godwit_trg_compact,wire_length_um,3.69996e+06
godwit_trg_compact_eco,cell_area_um2,625051
godwit_trg_compact_eco,core_area_um2,4.1701e+06
godwit_trg_compact_eco,die_area_um2,4.25871e+06
godwit_trg_compact_eco,eco_cells_changed,0
godwit_trg_compact_eco,excepted_endpoints,920
godwit_trg_compact_eco,exceptions,9
godwit_trg_compact_eco,hold_slack_ns,0.095197
godwit_trg_compact_eco,max_delays_ns,50
godwit_trg_compact_eco,period_ns,12
godwit_trg_compact_eco,setup_slack_ns,0.059025
godwit_trg_compact_eco,synth_cells,48436
godwit_trg_compact_eco,timed_endpoints,41292
godwit_trg_compact_eco,wire_length_um,3.73247e+06
godwit_trg_eco,cell_area_um2,619922
godwit_trg_eco,core_area_um2,5.54643e+06
godwit_trg_eco,die_area_um2,5.64855e+06
godwit_trg_eco,eco_cells_changed,0
godwit_trg_eco,excepted_endpoints,920
godwit_trg_eco,exceptions,9
godwit_trg_eco,hold_slack_ns,0.009901
godwit_trg_eco,max_delays_ns,50
godwit_trg_eco,period_ns,12
godwit_trg_eco,setup_slack_ns,0.466571
godwit_trg_eco,synth_cells,48436
godwit_trg_eco,timed_endpoints,41290
godwit_trg_eco,wire_length_um,3.51027e+06
godwit_trg_fast,cell_area_um2,633454
godwit_trg_fast,core_area_um2,5.54643e+06
godwit_trg_fast,die_area_um2,5.64855e+06
godwit_trg_fast,excepted_endpoints,896
godwit_trg_fast,exceptions,9
godwit_trg_fast,hold_slack_ns,0.097095
godwit_trg_fast,max_delays_ns,48
godwit_trg_fast,period_ns,10
godwit_trg_fast,setup_slack_ns,0.529617
godwit_trg_fast,synth_cells,52684
godwit_trg_fast,timed_endpoints,41286
godwit_trg_fast,wire_length_um,3.6228e+06
godwit_trg_fast_eco,cell_area_um2,633454
godwit_trg_fast_eco,core_area_um2,5.54643e+06
godwit_trg_fast_eco,die_area_um2,5.64855e+06
godwit_trg_fast_eco,eco_cells_changed,0
godwit_trg_fast_eco,excepted_endpoints,920
godwit_trg_fast_eco,exceptions,9
godwit_trg_fast_eco,hold_slack_ns,0.097095
godwit_trg_fast_eco,max_delays_ns,48
godwit_trg_fast_eco,period_ns,10
godwit_trg_fast_eco,setup_slack_ns,0.525616
godwit_trg_fast_eco,synth_cells,52126
godwit_trg_fast_eco,timed_endpoints,41310
godwit_trg_fast_eco,wire_length_um,3.64481e+06
