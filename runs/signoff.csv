name,figure,value
rtt,bench_arrivals_per_cycle,2
rtt,bench_dispatches_per_cycle,1
rtt,bench_hop_cycles,4
rtt,bench_ramp_to_task_cycles,7
rtt,bench_wavelets_per_port_cycle,1
rtt,cell_area_um2,6751.93
rtt,core_area_um2,19732.9
rtt,die_area_um2,20370.8
rtt,excepted_endpoints,298
rtt,exceptions,11
rtt,hold_slack_ns,0.003913
rtt,max_delays_ns,11
rtt,period_ns,1
rtt,power_mw,89.6552
rtt,setup_slack_ns,0.018443
rtt,synth_cells,34720
rtt,timed_endpoints,32762
rtt,wire_length_um,503844
