name,figure,value
chest,bench_slot_cycles,21708
chest,bench_symbol_cycles,15741
chest,cell_area_um2,8366.25
chest,core_area_um2,59204.1
chest,die_area_um2,63502.1
chest,die_aspect,1.2
chest,excepted_endpoints,126
chest,exceptions,23
chest,hold_slack_ns,0.006789
chest,max_delays_ns,15.6276
chest,period_ns,0.8138
chest,power_mw,99.3885
chest,setup_slack_ns,0.018859
chest,synth_cells,40039
chest,timed_endpoints,45106
chest,wire_length_um,537202
