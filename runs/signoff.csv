name,figure,value
mdet,bench_cycles_per_vector,48
mdet,cell_area_um2,5590.54
mdet,core_area_um2,19940.8
mdet,die_area_um2,20568.1
mdet,excepted_endpoints,12
mdet,exceptions,7
mdet,hold_slack_ns,0.007751
mdet,max_delays_ns,0.941
mdet,period_ns,0.941
mdet,power_mw,61.3569
mdet,setup_slack_ns,0.03815
mdet,synth_cells,29337
mdet,timed_endpoints,32506
mdet,wire_length_um,278935
mdet_fast,bench_cycles_per_vector,48
mdet_fast,cell_area_um2,6051.55
mdet_fast,core_area_um2,19940.8
mdet_fast,die_area_um2,20568.1
mdet_fast,excepted_endpoints,12
mdet_fast,exceptions,7
mdet_fast,hold_slack_ns,0.005811
mdet_fast,max_delays_ns,0.833
mdet_fast,period_ns,0.833
mdet_fast,power_mw,71.0451
mdet_fast,setup_slack_ns,0.035295
mdet_fast,synth_cells,32875
mdet_fast,timed_endpoints,34304
mdet_fast,wire_length_um,291236
mdet_final,bench_cycles_per_vector,48
mdet_final,cell_area_um2,5919.03
mdet_final,core_area_um2,19940.8
mdet_final,die_area_um2,20568.1
mdet_final,excepted_endpoints,12
mdet_final,exceptions,7
mdet_final,hold_slack_ns,0.005667
mdet_final,max_delays_ns,0.941
mdet_final,period_ns,0.941
mdet_final,power_mw,62.3157
mdet_final,setup_slack_ns,0.035302
mdet_final,synth_cells,31651
mdet_final,timed_endpoints,34304
mdet_final,wire_length_um,281117
mdet_fix1,bench_cycles_per_vector,48
mdet_fix1,cell_area_um2,5590.54
mdet_fix1,core_area_um2,19940.8
mdet_fix1,die_area_um2,20568.1
mdet_fix1,excepted_endpoints,12
mdet_fix1,exceptions,7
mdet_fix1,hold_slack_ns,0.007545
mdet_fix1,max_delays_ns,0.941
mdet_fix1,period_ns,0.941
mdet_fix1,power_mw,61.3598
mdet_fix1,setup_slack_ns,0.012569
mdet_fix1,synth_cells,29266
mdet_fix1,timed_endpoints,32520
mdet_fix1,wire_length_um,280410
mdet_square,bench_cycles_per_vector,48
mdet_square,cell_area_um2,5946.15
mdet_square,core_area_um2,19940.3
mdet_square,die_area_um2,20555
mdet_square,excepted_endpoints,12
mdet_square,exceptions,7
mdet_square,hold_slack_ns,0.005208
mdet_square,max_delays_ns,0.941
mdet_square,period_ns,0.941
mdet_square,power_mw,62.3488
mdet_square,setup_slack_ns,0.032994
mdet_square,synth_cells,31651
mdet_square,timed_endpoints,34312
mdet_square,wire_length_um,283238
mdet_wide,bench_cycles_per_vector,48
mdet_wide,cell_area_um2,6004.18
mdet_wide,core_area_um2,19940.8
mdet_wide,die_area_um2,20568.1
mdet_wide,excepted_endpoints,12
mdet_wide,exceptions,7
mdet_wide,hold_slack_ns,0.004352
mdet_wide,max_delays_ns,0.941
mdet_wide,period_ns,0.941
mdet_wide,power_mw,61.0975
mdet_wide,setup_slack_ns,0.038133
mdet_wide,synth_cells,32333
mdet_wide,timed_endpoints,34934
mdet_wide,wire_length_um,264975
