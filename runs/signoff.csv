name,figure,value
godwit_trg,bench_cycles,30611
godwit_trg,bench_hits_per_cycle,0.5
godwit_trg,bench_matcher_lookups_per_cycle,1
godwit_trg,cell_area_um2,542632
godwit_trg,core_area_um2,5.54643e+06
godwit_trg,die_area_um2,5.64855e+06
godwit_trg,excepted_endpoints,896
godwit_trg,exceptions,9
godwit_trg,hold_slack_ns,0.078012
godwit_trg,max_delays_ns,50
godwit_trg,period_ns,12
godwit_trg,power_mw,149.556
godwit_trg,setup_slack_ns,1.2223
godwit_trg,synth_cells,43520
godwit_trg,timed_endpoints,38400
godwit_trg,wire_length_um,2.81173e+06
