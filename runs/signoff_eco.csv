name,figure,value
precoder_partition,bench_slot_cycles,49442
precoder_partition,cell_area_um2,12077.9
precoder_partition,core_area_um2,30801.8
precoder_partition,die_area_um2,32338.9
precoder_partition,excepted_endpoints,0
precoder_partition,exceptions,4
precoder_partition,hold_slack_ns,0.002853
precoder_partition,period_ns,1.25
precoder_partition,power_mw,48.8003
precoder_partition,setup_slack_ns,0.025856
precoder_partition,synth_cells,69543
precoder_partition,timed_endpoints,60583
precoder_partition,wire_length_um,505198
precoder_top,bench_slot_cycles,49442
precoder_top,cell_area_um2,5057.42
precoder_top,core_area_um2,299108
precoder_top,die_area_um2,311255
precoder_top,excepted_endpoints,332
precoder_top,exceptions,16
precoder_top,hold_slack_ns,0.008121
precoder_top,max_delays_ns,1.25
precoder_top,period_ns,1.25
precoder_top,power_mw,394.184
precoder_top,setup_slack_ns,0.058697
precoder_top,synth_cells,28287
precoder_top,timed_endpoints,29086
precoder_top,wire_length_um,620175
