name,figure,value
chest,bench_slot_cycles,21708
chest,bench_symbol_cycles,15741
chest,cell_area_um2,8675.23
chest,core_area_um2,59204.1
chest,die_area_um2,63502.1
chest,die_aspect,1.2
chest,excepted_endpoints,126
chest,exceptions,23
chest,hold_slack_ns,0.011709
chest,max_delays_ns,15.6276
chest,period_ns,0.8138
chest,power_mw,99.9492
chest,setup_slack_ns,0.017004
chest,synth_cells,40039
chest,timed_endpoints,45274
chest,wire_length_um,549903
chest_busy,bench_slot_cycles,21708
chest_busy,bench_symbol_cycles,15741
chest_busy,cell_area_um2,8678.38
chest_busy,core_area_um2,59204.1
chest_busy,die_area_um2,63502.1
chest_busy,die_aspect,1.2
chest_busy,excepted_endpoints,126
chest_busy,exceptions,23
chest_busy,hold_slack_ns,0.012161
chest_busy,max_delays_ns,15.6276
chest_busy,period_ns,0.8138
chest_busy,power_mw,99.9525
chest_busy,setup_slack_ns,0.016895
chest_busy,synth_cells,40357
chest_busy,timed_endpoints,45282
chest_busy,wire_length_um,551773
chest_compact,bench_slot_cycles,21708
chest_compact,bench_symbol_cycles,15741
chest_compact,cell_area_um2,8518.29
chest_compact,core_area_um2,40864.2
chest_compact,die_area_um2,52595.4
chest_compact,excepted_endpoints,126
chest_compact,exceptions,23
chest_compact,hold_slack_ns,0.010466
chest_compact,max_delays_ns,15.6276
chest_compact,period_ns,0.8138
chest_compact,power_mw,99.542
chest_compact,setup_slack_ns,0.01946
chest_compact,synth_cells,40039
chest_compact,timed_endpoints,45242
chest_compact,wire_length_um,514263
chest_compact_busy,bench_slot_cycles,21708
chest_compact_busy,bench_symbol_cycles,15741
chest_compact_busy,cell_area_um2,8521.44
chest_compact_busy,core_area_um2,40864.2
chest_compact_busy,die_area_um2,52595.4
chest_compact_busy,excepted_endpoints,126
chest_compact_busy,exceptions,23
chest_compact_busy,hold_slack_ns,0.010466
chest_compact_busy,max_delays_ns,15.6276
chest_compact_busy,period_ns,0.8138
chest_compact_busy,power_mw,99.5437
chest_compact_busy,setup_slack_ns,0.018719
chest_compact_busy,synth_cells,40357
chest_compact_busy,timed_endpoints,45250
chest_compact_busy,wire_length_um,515550
chest_compact_eco,bench_slot_cycles,21708
chest_compact_eco,bench_symbol_cycles,15741
chest_compact_eco,cell_area_um2,8518.29
chest_compact_eco,core_area_um2,40864.2
chest_compact_eco,die_area_um2,52595.4
chest_compact_eco,excepted_endpoints,126
chest_compact_eco,exceptions,23
chest_compact_eco,hold_slack_ns,0.010466
chest_compact_eco,max_delays_ns,15.6276
chest_compact_eco,period_ns,0.8138
chest_compact_eco,power_mw,99.5425
chest_compact_eco,setup_slack_ns,0.019502
chest_compact_eco,synth_cells,40225
chest_compact_eco,timed_endpoints,45246
chest_compact_eco,wire_length_um,514836
chest_compact_fix,bench_slot_cycles,21708
chest_compact_fix,bench_symbol_cycles,15741
chest_compact_fix,cell_area_um2,8521.15
chest_compact_fix,core_area_um2,40864.2
chest_compact_fix,die_area_um2,52595.4
chest_compact_fix,excepted_endpoints,126
chest_compact_fix,exceptions,23
chest_compact_fix,hold_slack_ns,0.010466
chest_compact_fix,max_delays_ns,15.6276
chest_compact_fix,period_ns,0.8138
chest_compact_fix,power_mw,99.5436
chest_compact_fix,setup_slack_ns,0.019497
chest_compact_fix,synth_cells,40900
chest_compact_fix,timed_endpoints,45250
chest_compact_fix,wire_length_um,515446
chest_eco,bench_slot_cycles,21708
chest_eco,bench_symbol_cycles,15741
chest_eco,cell_area_um2,8675.23
chest_eco,core_area_um2,59204.1
chest_eco,die_area_um2,63502.1
chest_eco,die_aspect,1.2
chest_eco,excepted_endpoints,126
chest_eco,exceptions,23
chest_eco,hold_slack_ns,0.012161
chest_eco,max_delays_ns,15.6276
chest_eco,period_ns,0.8138
chest_eco,power_mw,99.951
chest_eco,setup_slack_ns,0.016584
chest_eco,synth_cells,40225
chest_eco,timed_endpoints,45278
chest_eco,wire_length_um,551073
chest_fix,bench_slot_cycles,21708
chest_fix,bench_symbol_cycles,15741
chest_fix,cell_area_um2,8678.09
chest_fix,core_area_um2,59204.1
chest_fix,die_area_um2,63502.1
chest_fix,die_aspect,1.2
chest_fix,excepted_endpoints,126
chest_fix,exceptions,23
chest_fix,hold_slack_ns,0.011875
chest_fix,max_delays_ns,15.6276
chest_fix,period_ns,0.8138
chest_fix,power_mw,99.9524
chest_fix,setup_slack_ns,0.016897
chest_fix,synth_cells,40900
chest_fix,timed_endpoints,45282
chest_fix,wire_length_um,551667
chest_lp,bench_slot_cycles,21708
chest_lp,bench_symbol_cycles,15741
chest_lp,cell_area_um2,8419.25
chest_lp,core_area_um2,40864.2
chest_lp,die_area_um2,52595.4
chest_lp,excepted_endpoints,126
chest_lp,exceptions,23
chest_lp,hold_slack_ns,0.010729
chest_lp,max_delays_ns,15.6276
chest_lp,period_ns,0.8138
chest_lp,power_mw,70.1517
chest_lp,setup_slack_ns,0.018139
chest_lp,synth_cells,38757
chest_lp,timed_endpoints,45468
chest_lp,wire_length_um,523743
chest_lp_busy,bench_slot_cycles,21708
chest_lp_busy,bench_symbol_cycles,15741
chest_lp_busy,cell_area_um2,8422.52
chest_lp_busy,core_area_um2,40864.2
chest_lp_busy,die_area_um2,52595.4
chest_lp_busy,excepted_endpoints,126
chest_lp_busy,exceptions,23
chest_lp_busy,hold_slack_ns,0.010722
chest_lp_busy,max_delays_ns,15.6276
chest_lp_busy,period_ns,0.8138
chest_lp_busy,power_mw,70.1524
chest_lp_busy,setup_slack_ns,0.017524
chest_lp_busy,synth_cells,38119
chest_lp_busy,timed_endpoints,45472
chest_lp_busy,wire_length_um,524441
chest_lp_fix,bench_slot_cycles,21708
chest_lp_fix,bench_symbol_cycles,15741
chest_lp_fix,cell_area_um2,8422.22
chest_lp_fix,core_area_um2,40864.2
chest_lp_fix,die_area_um2,52595.4
chest_lp_fix,excepted_endpoints,126
chest_lp_fix,exceptions,23
chest_lp_fix,hold_slack_ns,0.010725
chest_lp_fix,max_delays_ns,15.6276
chest_lp_fix,period_ns,0.8138
chest_lp_fix,power_mw,70.1523
chest_lp_fix,setup_slack_ns,0.017528
chest_lp_fix,synth_cells,38702
chest_lp_fix,timed_endpoints,45472
chest_lp_fix,wire_length_um,524291
