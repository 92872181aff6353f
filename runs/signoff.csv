name,figure,value
hawfinch,bench_ctu_cycles,7660
hawfinch,cell_area_um2,7752.54
hawfinch,core_area_um2,57844.5
hawfinch,die_area_um2,62167.2
hawfinch,excepted_endpoints,316
hawfinch,exceptions,13
hawfinch,hold_slack_ns,0.003741
hawfinch,max_delays_ns,1
hawfinch,period_ns,1
hawfinch,power_mw,132.912
hawfinch,setup_slack_ns,0.044173
hawfinch,synth_cells,34166
hawfinch,timed_endpoints,49482
hawfinch,wire_length_um,660262
