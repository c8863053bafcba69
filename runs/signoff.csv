name,figure,value
sicd,bench_burst_cycles,2602
sicd,bench_window_cycles,92043
sicd,cell_area_um2,8771.55
sicd,core_area_um2,37170.7
sicd,die_area_um2,38457.1
sicd,excepted_endpoints,2
sicd,exceptions,4
sicd,hold_slack_ns,0.00466
sicd,max_delays_ns,0.5
sicd,period_ns,1
sicd,power_mw,42.9282
sicd,setup_slack_ns,0.019385
sicd,synth_cells,46214
sicd,timed_endpoints,49914
sicd,wire_length_um,434409
sicd-eco2,bench_burst_cycles,2602
sicd-eco2,bench_window_cycles,92043
sicd-eco2,cell_area_um2,9021.36
sicd-eco2,core_area_um2,37170.7
sicd-eco2,die_area_um2,38457.1
sicd-eco2,excepted_endpoints,2
sicd-eco2,exceptions,4
sicd-eco2,hold_slack_ns,0.004261
sicd-eco2,max_delays_ns,0.5
sicd-eco2,period_ns,1
sicd-eco2,power_mw,43.0063
sicd-eco2,setup_slack_ns,0.017431
sicd-eco2,synth_cells,46913
sicd-eco2,timed_endpoints,51772
sicd-eco2,wire_length_um,447060
