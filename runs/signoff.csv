name,figure,value
pinto_gas,bench_cycles,16730
pinto_gas,bench_gather_pairs_per_cycle,3.9922
pinto_gas,bench_rank_vertices_per_cycle,1
pinto_gas,bench_scatter_pairs_per_cycle,4
pinto_gas,cell_area_um2,10847.4
pinto_gas,core_area_um2,54743.2
pinto_gas,die_area_um2,56102.8
pinto_gas,excepted_endpoints,0
pinto_gas,exceptions,1
pinto_gas,hold_slack_ns,0.008446
pinto_gas,period_ns,1.25
pinto_gas,power_mw,104.214
pinto_gas,setup_slack_ns,0.050863
pinto_gas,synth_cells,58805
pinto_gas,timed_endpoints,70596
pinto_gas,wire_length_um,1.03341e+06
pinto_gas_16bin,bench_cycles,20889
pinto_gas_16bin,bench_gather_pairs_per_cycle,4
pinto_gas_16bin,bench_rank_vertices_per_cycle,1
pinto_gas_16bin,bench_scatter_pairs_per_cycle,4
pinto_gas_16bin,cell_area_um2,12469.3
pinto_gas_16bin,core_area_um2,69054.8
pinto_gas_16bin,die_area_um2,70580.8
pinto_gas_16bin,excepted_endpoints,0
pinto_gas_16bin,exceptions,1
pinto_gas_16bin,hold_slack_ns,0.009322
pinto_gas_16bin,period_ns,1.25
pinto_gas_16bin,power_mw,125.792
pinto_gas_16bin,setup_slack_ns,0.036362
pinto_gas_16bin,synth_cells,67138
pinto_gas_16bin,timed_endpoints,81429
pinto_gas_16bin,wire_length_um,1.30637e+06
pinto_gas_16bin_eco,bench_cycles,20889
pinto_gas_16bin_eco,bench_gather_pairs_per_cycle,4
pinto_gas_16bin_eco,bench_rank_vertices_per_cycle,1
pinto_gas_16bin_eco,bench_scatter_pairs_per_cycle,4
pinto_gas_16bin_eco,cell_area_um2,12506.5
pinto_gas_16bin_eco,core_area_um2,69054.8
pinto_gas_16bin_eco,die_area_um2,70580.8
pinto_gas_16bin_eco,excepted_endpoints,0
pinto_gas_16bin_eco,exceptions,1
pinto_gas_16bin_eco,hold_slack_ns,0.003481
pinto_gas_16bin_eco,period_ns,1.25
pinto_gas_16bin_eco,power_mw,125.878
pinto_gas_16bin_eco,setup_slack_ns,0.034972
pinto_gas_16bin_eco,synth_cells,67244
pinto_gas_16bin_eco,timed_endpoints,81644
pinto_gas_16bin_eco,wire_length_um,1.31511e+06
pinto_gas_900,bench_cycles,16730
pinto_gas_900,bench_gather_pairs_per_cycle,3.9922
pinto_gas_900,bench_rank_vertices_per_cycle,1
pinto_gas_900,bench_scatter_pairs_per_cycle,4
pinto_gas_900,cell_area_um2,11103.5
pinto_gas_900,core_area_um2,54743.2
pinto_gas_900,die_area_um2,56102.8
pinto_gas_900,excepted_endpoints,0
pinto_gas_900,exceptions,1
pinto_gas_900,hold_slack_ns,0.007029
pinto_gas_900,period_ns,1.111
pinto_gas_900,power_mw,117.52
pinto_gas_900,setup_slack_ns,0.065819
pinto_gas_900,synth_cells,59998
pinto_gas_900,timed_endpoints,70811
pinto_gas_900,wire_length_um,1.0439e+06
pinto_gas_compact,bench_cycles,16730
pinto_gas_compact,bench_gather_pairs_per_cycle,3.9922
pinto_gas_compact,bench_rank_vertices_per_cycle,1
pinto_gas_compact,bench_scatter_pairs_per_cycle,4
pinto_gas_compact,cell_area_um2,10870.1
pinto_gas_compact,core_area_um2,45935.2
pinto_gas_compact,die_area_um2,47113.2
pinto_gas_compact,excepted_endpoints,0
pinto_gas_compact,exceptions,1
pinto_gas_compact,hold_slack_ns,0.009304
pinto_gas_compact,period_ns,1.25
pinto_gas_compact,power_mw,104.056
pinto_gas_compact,setup_slack_ns,0.045581
pinto_gas_compact,synth_cells,59223
pinto_gas_compact,timed_endpoints,70811
pinto_gas_compact,wire_length_um,944790
pinto_gas_eco,bench_cycles,16730
pinto_gas_eco,bench_gather_pairs_per_cycle,3.9922
pinto_gas_eco,bench_rank_vertices_per_cycle,1
pinto_gas_eco,bench_scatter_pairs_per_cycle,4
pinto_gas_eco,cell_area_um2,10883
pinto_gas_eco,core_area_um2,54743.2
pinto_gas_eco,die_area_um2,56102.8
pinto_gas_eco,excepted_endpoints,0
pinto_gas_eco,exceptions,1
pinto_gas_eco,hold_slack_ns,0.008445
pinto_gas_eco,period_ns,1.25
pinto_gas_eco,power_mw,104.304
pinto_gas_eco,setup_slack_ns,0.046588
pinto_gas_eco,synth_cells,59091
pinto_gas_eco,timed_endpoints,70811
pinto_gas_eco,wire_length_um,1.04055e+06
