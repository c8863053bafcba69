name,figure,value
sicd,bench_burst_cycles,2602
sicd,bench_window_cycles,92043
sicd,cell_area_um2,8798.3
sicd,core_area_um2,37170.7
sicd,die_area_um2,38457.1
sicd,excepted_endpoints,2
sicd,exceptions,4
sicd,hold_slack_ns,0.002174
sicd,max_delays_ns,0.5
sicd,period_ns,1
sicd,power_mw,69.2831
sicd,setup_slack_ns,0.039076
sicd,synth_cells,46994
sicd,timed_endpoints,51740
sicd,wire_length_um,431361
sicd-eco1,bench_burst_cycles,2602
sicd-eco1,bench_window_cycles,92043
sicd-eco1,cell_area_um2,8827.02
sicd-eco1,core_area_um2,37170.7
sicd-eco1,die_area_um2,38457.1
sicd-eco1,excepted_endpoints,2
sicd-eco1,exceptions,4
sicd-eco1,hold_slack_ns,0.002174
sicd-eco1,max_delays_ns,0.5
sicd-eco1,period_ns,1
sicd-eco1,power_mw,69.2913
sicd-eco1,setup_slack_ns,0.024899
sicd-eco1,synth_cells,46879
sicd-eco1,timed_endpoints,51740
sicd-eco1,wire_length_um,435663
