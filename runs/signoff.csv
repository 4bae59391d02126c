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
mdet_fast,bench_cycles_per_vector,48
mdet_fast,cell_area_um2,6124.61
mdet_fast,core_area_um2,19940.8
mdet_fast,die_area_um2,20568.1
mdet_fast,excepted_endpoints,12
mdet_fast,exceptions,7
mdet_fast,hold_slack_ns,0.009953
mdet_fast,max_delays_ns,0.833
mdet_fast,period_ns,0.833
mdet_fast,power_mw,71.09
mdet_fast,setup_slack_ns,0.029803
mdet_fast,synth_cells,32646
mdet_fast,timed_endpoints,34040
mdet_fast,wire_length_um,293933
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
mdet_square,bench_cycles_per_vector,48
mdet_square,cell_area_um2,5944.59
mdet_square,core_area_um2,19940.3
mdet_square,die_area_um2,20555
mdet_square,excepted_endpoints,12
mdet_square,exceptions,7
mdet_square,hold_slack_ns,0.010031
mdet_square,max_delays_ns,0.941
mdet_square,period_ns,0.941
mdet_square,power_mw,62.091
mdet_square,setup_slack_ns,0.033408
mdet_square,synth_cells,31402
mdet_square,timed_endpoints,34048
mdet_square,wire_length_um,279122
mdet_wide,bench_cycles_per_vector,48
mdet_wide,cell_area_um2,6010.56
mdet_wide,core_area_um2,19940.8
mdet_wide,die_area_um2,20568.1
mdet_wide,excepted_endpoints,12
mdet_wide,exceptions,7
mdet_wide,hold_slack_ns,0.009846
mdet_wide,max_delays_ns,0.941
mdet_wide,period_ns,0.941
mdet_wide,power_mw,60.9994
mdet_wide,setup_slack_ns,0.037314
mdet_wide,synth_cells,31755
mdet_wide,timed_endpoints,34670
mdet_wide,wire_length_um,262272
