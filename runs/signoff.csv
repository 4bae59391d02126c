name,figure,value
mdet,bench_cycles_per_vector,48
mdet,cell_area_um2,5629.86
mdet,core_area_um2,19940.8
mdet,die_area_um2,20568.1
mdet,excepted_endpoints,12
mdet,exceptions,7
mdet,hold_slack_ns,0.009988
mdet,max_delays_ns,0.941
mdet,period_ns,0.941
mdet,power_mw,61.4209
mdet,setup_slack_ns,0.037276
mdet,synth_cells,29839
mdet,timed_endpoints,32242
mdet,wire_length_um,271690
mdet_final,bench_cycles_per_vector,48
mdet_final,cell_area_um2,5980.29
mdet_final,core_area_um2,19940.8
mdet_final,die_area_um2,20568.1
mdet_final,excepted_endpoints,12
mdet_final,exceptions,7
mdet_final,hold_slack_ns,0.009807
mdet_final,max_delays_ns,0.941
mdet_final,period_ns,0.941
mdet_final,power_mw,62.1292
mdet_final,setup_slack_ns,0.028184
mdet_final,synth_cells,31402
mdet_final,timed_endpoints,34040
mdet_final,wire_length_um,279321
mdet_fix1,bench_cycles_per_vector,48
mdet_fix1,cell_area_um2,5629.86
mdet_fix1,core_area_um2,19940.8
mdet_fix1,die_area_um2,20568.1
mdet_fix1,excepted_endpoints,12
mdet_fix1,exceptions,7
mdet_fix1,hold_slack_ns,0.009976
mdet_fix1,max_delays_ns,0.941
mdet_fix1,period_ns,0.941
mdet_fix1,power_mw,61.4226
mdet_fix1,setup_slack_ns,0.024176
mdet_fix1,synth_cells,29407
mdet_fix1,timed_endpoints,32256
mdet_fix1,wire_length_um,272683
