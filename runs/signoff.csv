name,figure,value
rtt,bench_arrivals_per_cycle,2
rtt,bench_dispatches_per_cycle,1
rtt,bench_hop_cycles,4
rtt,bench_ramp_to_task_cycles,7
rtt,bench_wavelets_per_port_cycle,1
rtt,cell_area_um2,7143.25
rtt,core_area_um2,19732.9
rtt,die_area_um2,20370.8
rtt,excepted_endpoints,298
rtt,exceptions,11
rtt,hold_slack_ns,0.004039
rtt,max_delays_ns,11
rtt,period_ns,1
rtt,power_mw,89.5356
rtt,setup_slack_ns,0.00494
rtt,synth_cells,34940
rtt,timed_endpoints,32682
rtt,wire_length_um,523524
