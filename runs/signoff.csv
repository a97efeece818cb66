name,figure,value
pinto_gas,bench_cycles,16730
pinto_gas,bench_gather_pairs_per_cycle,4
pinto_gas,bench_scatter_pairs_per_cycle,4
pinto_gas,cell_area_um2,10923.4
pinto_gas,core_area_um2,54743.2
pinto_gas,die_area_um2,56102.8
pinto_gas,excepted_endpoints,0
pinto_gas,exceptions,2
pinto_gas,hold_slack_ns,0.009533
pinto_gas,period_ns,1.25
pinto_gas,power_mw,104.098
pinto_gas,setup_slack_ns,0.051337
pinto_gas,synth_cells,59047
pinto_gas,timed_endpoints,57626
pinto_gas,wire_length_um,1.00993e+06
