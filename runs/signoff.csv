name,figure,value
godwit_trg,cell_area_um2,658754
godwit_trg,core_area_um2,5.54643e+06
godwit_trg,die_area_um2,5.64855e+06
godwit_trg,excepted_endpoints,896
godwit_trg,exceptions,9
godwit_trg,hold_slack_ns,0.093887
godwit_trg,max_delays_ns,50
godwit_trg,period_ns,12
godwit_trg,setup_slack_ns,1.04197
godwit_trg,synth_cells,51503
godwit_trg,timed_endpoints,43928
godwit_trg,wire_length_um,3.69028e+06
godwit_trg_compact,cell_area_um2,670823
godwit_trg_compact,core_area_um2,4.1701e+06
godwit_trg_compact,die_area_um2,4.25871e+06
godwit_trg_compact,excepted_endpoints,896
godwit_trg_compact,exceptions,9
godwit_trg_compact,hold_slack_ns,0.091875
godwit_trg_compact,max_delays_ns,50
godwit_trg_compact,period_ns,12
godwit_trg_compact,setup_slack_ns,0.409088
godwit_trg_compact,synth_cells,51503
godwit_trg_compact,timed_endpoints,43900
godwit_trg_compact,wire_length_um,4.19943e+06
godwit_trg_compact_eco,cell_area_um2,670823
godwit_trg_compact_eco,core_area_um2,4.1701e+06
godwit_trg_compact_eco,die_area_um2,4.25871e+06
godwit_trg_compact_eco,eco_cells_changed,0
godwit_trg_compact_eco,excepted_endpoints,920
godwit_trg_compact_eco,exceptions,9
godwit_trg_compact_eco,hold_slack_ns,0.094124
godwit_trg_compact_eco,max_delays_ns,50
godwit_trg_compact_eco,period_ns,12
godwit_trg_compact_eco,setup_slack_ns,0.329267
godwit_trg_compact_eco,synth_cells,52225
godwit_trg_compact_eco,timed_endpoints,43924
godwit_trg_compact_eco,wire_length_um,4.23544e+06
godwit_trg_eco,cell_area_um2,658754
godwit_trg_eco,core_area_um2,5.54643e+06
godwit_trg_eco,die_area_um2,5.64855e+06
godwit_trg_eco,eco_cells_changed,0
godwit_trg_eco,excepted_endpoints,920
godwit_trg_eco,exceptions,9
godwit_trg_eco,hold_slack_ns,0.093669
godwit_trg_eco,max_delays_ns,50
godwit_trg_eco,period_ns,12
godwit_trg_eco,setup_slack_ns,0.969051
godwit_trg_eco,synth_cells,52225
godwit_trg_eco,timed_endpoints,43952
godwit_trg_eco,wire_length_um,3.72195e+06
godwit_trg_fast,cell_area_um2,657390
godwit_trg_fast,core_area_um2,5.54643e+06
godwit_trg_fast,die_area_um2,5.64855e+06
godwit_trg_fast,excepted_endpoints,896
godwit_trg_fast,exceptions,9
godwit_trg_fast,hold_slack_ns,0.08881
godwit_trg_fast,max_delays_ns,48
godwit_trg_fast,period_ns,10
godwit_trg_fast,setup_slack_ns,0.198785
godwit_trg_fast,synth_cells,54888
godwit_trg_fast,timed_endpoints,43918
godwit_trg_fast,wire_length_um,3.89784e+06
godwit_trg_fast_eco,cell_area_um2,657390
godwit_trg_fast_eco,core_area_um2,5.54643e+06
godwit_trg_fast_eco,die_area_um2,5.64855e+06
godwit_trg_fast_eco,eco_cells_changed,0
godwit_trg_fast_eco,excepted_endpoints,920
godwit_trg_fast_eco,exceptions,9
godwit_trg_fast_eco,hold_slack_ns,0.091931
godwit_trg_fast_eco,max_delays_ns,48
godwit_trg_fast_eco,period_ns,10
godwit_trg_fast_eco,setup_slack_ns,0.188684
godwit_trg_fast_eco,synth_cells,55854
godwit_trg_fast_eco,timed_endpoints,43942
godwit_trg_fast_eco,wire_length_um,3.91855e+06
