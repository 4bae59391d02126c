name,figure,value
mdet,bench_cycles_per_vector,48
mdet,cell_area_um2,5511.21
mdet,core_area_um2,19940.8
mdet,die_area_um2,20568.1
mdet,excepted_endpoints,12
mdet,exceptions,7
mdet,hold_slack_ns,0.010773
mdet,max_delays_ns,0.941
mdet,period_ns,0.941
mdet,power_mw,61.2641
mdet,setup_slack_ns,0.034314
mdet,synth_cells,29839
mdet,timed_endpoints,32118
mdet,wire_length_um,267792
mdet_final,bench_cycles_per_vector,48
mdet_final,cell_area_um2,5810.32
mdet_final,core_area_um2,19940.8
mdet_final,die_area_um2,20568.1
mdet_final,excepted_endpoints,12
mdet_final,exceptions,7
mdet_final,hold_slack_ns,0.010001
mdet_final,max_delays_ns,0.941
mdet_final,period_ns,0.941
mdet_final,power_mw,62.0539
mdet_final,setup_slack_ns,0.032739
mdet_final,synth_cells,31390
mdet_final,timed_endpoints,33888
mdet_final,wire_length_um,276240
