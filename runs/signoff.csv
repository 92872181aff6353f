name,figure,value
hawfinch,bench_ctu_cycles,8157
hawfinch,cell_area_um2,6947.03
hawfinch,core_area_um2,56579
hawfinch,die_area_um2,60855
hawfinch,excepted_endpoints,316
hawfinch,exceptions,13
hawfinch,hold_slack_ns,0.004141
hawfinch,max_delays_ns,1
hawfinch,period_ns,1
hawfinch,power_mw,131.418
hawfinch,setup_slack_ns,0.059604
hawfinch,synth_cells,30387
hawfinch,timed_endpoints,44600
hawfinch,wire_length_um,602842
