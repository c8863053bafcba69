name,figure,value
sicd,bench_burst_cycles,1962
sicd,bench_window_cycles,88596
sicd,cell_area_um2,9954.25
sicd,core_area_um2,38456.7
sicd,die_area_um2,39765
sicd,excepted_endpoints,2
sicd,exceptions,4
sicd,hold_slack_ns,0.008525
sicd,max_delays_ns,0.5
sicd,period_ns,1
sicd,power_mw,72.654
sicd,setup_slack_ns,0.102144
sicd,synth_cells,51394
sicd,timed_endpoints,57008
sicd,wire_length_um,491981
