name,figure,value
hawfinch,bench_ctu_cycles,7666
hawfinch,cell_area_um2,7627.4
hawfinch,core_area_um2,57844.5
hawfinch,die_area_um2,62167.2
hawfinch,excepted_endpoints,318
hawfinch,exceptions,13
hawfinch,hold_slack_ns,0.004712
hawfinch,max_delays_ns,1
hawfinch,period_ns,1
hawfinch,power_mw,132.917
hawfinch,setup_slack_ns,0.061328
hawfinch,synth_cells,34134
hawfinch,timed_endpoints,49512
hawfinch,wire_length_um,660316
hawfinch_1100,bench_ctu_cycles,7666
hawfinch_1100,bench_parity_false,0
hawfinch_1100,bench_parity_missed,0
hawfinch_1100,cell_area_um2,7791.33
hawfinch_1100,core_area_um2,57844.5
hawfinch_1100,die_area_um2,62167.2
hawfinch_1100,excepted_endpoints,322
hawfinch_1100,exceptions,13
hawfinch_1100,hold_slack_ns,0.007132
hawfinch_1100,max_delays_ns,1.909
hawfinch_1100,period_ns,0.909
hawfinch_1100,power_mw,146.447
hawfinch_1100,setup_slack_ns,0.044011
hawfinch_1100,synth_cells,34492
hawfinch_1100,timed_endpoints,49754
hawfinch_1100,wire_length_um,661783
hawfinch_compact,bench_ctu_cycles,7666
hawfinch_compact,bench_parity_false,0
hawfinch_compact,bench_parity_missed,0
hawfinch_compact,cell_area_um2,7702.06
hawfinch_compact,core_area_um2,50223.2
hawfinch_compact,die_area_um2,54212.9
hawfinch_compact,excepted_endpoints,322
hawfinch_compact,exceptions,13
hawfinch_compact,hold_slack_ns,0.007092
hawfinch_compact,max_delays_ns,1
hawfinch_compact,period_ns,1
hawfinch_compact,power_mw,132.862
hawfinch_compact,setup_slack_ns,0.034387
hawfinch_compact,synth_cells,34443
hawfinch_compact,timed_endpoints,49754
hawfinch_compact,wire_length_um,610774
hawfinch_eco,bench_ctu_cycles,7666
hawfinch_eco,bench_parity_false,0
hawfinch_eco,bench_parity_missed,0
hawfinch_eco,cell_area_um2,7712.85
hawfinch_eco,core_area_um2,57844.5
hawfinch_eco,die_area_um2,62167.2
hawfinch_eco,excepted_endpoints,322
hawfinch_eco,exceptions,13
hawfinch_eco,hold_slack_ns,0.001208
hawfinch_eco,max_delays_ns,1
hawfinch_eco,period_ns,1
hawfinch_eco,power_mw,133.104
hawfinch_eco,setup_slack_ns,0.025081
hawfinch_eco,synth_cells,34443
hawfinch_eco,timed_endpoints,49744
hawfinch_eco,wire_length_um,675366
hawfinch_metal,bench_ctu_cycles,7666
hawfinch_metal,bench_parity_false,0
hawfinch_metal,bench_parity_missed,0
hawfinch_metal,cell_area_um2,7813
hawfinch_metal,core_area_um2,57844.5
hawfinch_metal,die_area_um2,62167.2
hawfinch_metal,excepted_endpoints,322
hawfinch_metal,exceptions,13
hawfinch_metal,hold_slack_ns,0.001253
hawfinch_metal,max_delays_ns,1
hawfinch_metal,period_ns,1
hawfinch_metal,power_mw,133.272
hawfinch_metal,setup_slack_ns,0.023673
hawfinch_metal,synth_cells,34434
hawfinch_metal,timed_endpoints,49978
hawfinch_metal,wire_length_um,677150
hawfinch_spare,bench_ctu_cycles,7666
hawfinch_spare,bench_parity_false,0
hawfinch_spare,bench_parity_missed,0
hawfinch_spare,cell_area_um2,7813
hawfinch_spare,core_area_um2,57844.5
hawfinch_spare,die_area_um2,62167.2
hawfinch_spare,excepted_endpoints,322
hawfinch_spare,exceptions,13
hawfinch_spare,hold_slack_ns,0.001214
hawfinch_spare,max_delays_ns,1
hawfinch_spare,period_ns,1
hawfinch_spare,power_mw,133.275
hawfinch_spare,setup_slack_ns,0.023673
hawfinch_spare,synth_cells,34443
hawfinch_spare,timed_endpoints,49976
hawfinch_spare,wire_length_um,677032
