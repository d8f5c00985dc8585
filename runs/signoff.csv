name,figure,value
pbc_bank-1200,bench_cycles,11988
pbc_bank-1200,bench_ingress_lines_per_kcycle,1000
pbc_bank-1200,bench_read_latency_idle_cycles,10
pbc_bank-1200,bench_read_lines_per_kcycle,979.4
pbc_bank-1200,bench_read_lines_per_kcycle_uncontended,1000
pbc_bank-1200,bench_tail_latency_idle_cycles,3
pbc_bank-1200,bench_workload_end_ns,9398.9
pbc_bank-1200,bench_workload_start_ns,1068.9
pbc_bank-1200,cell_area_um2,2562.7
pbc_bank-1200,core_area_um2,17096.1
pbc_bank-1200,die_area_um2,17740.9
pbc_bank-1200,excepted_endpoints,0
pbc_bank-1200,exceptions,2
pbc_bank-1200,hold_slack_ns,1.9e-05
pbc_bank-1200,period_ns,0.833
pbc_bank-1200,power_mw,35.5539
pbc_bank-1200,setup_slack_ns,0.025578
pbc_bank-1200,synth_cells,12552
pbc_bank-1200,timed_endpoints,32249
pbc_bank-1200,wire_length_um,222439
pbc_bank-1250,bench_cycles,12020
pbc_bank-1250,bench_ingress_lines_per_kcycle,1000
pbc_bank-1250,bench_read_latency_idle_cycles,10
pbc_bank-1250,bench_read_lines_per_kcycle,981.9
pbc_bank-1250,bench_read_lines_per_kcycle_uncontended,1000
pbc_bank-1250,bench_tail_latency_idle_cycles,3
pbc_bank-1250,bench_workload_end_ns,9036.2
pbc_bank-1250,bench_workload_start_ns,1036.2
pbc_bank-1250,cell_area_um2,2562.7
pbc_bank-1250,core_area_um2,17096.1
pbc_bank-1250,die_area_um2,17740.9
pbc_bank-1250,excepted_endpoints,0
pbc_bank-1250,exceptions,2
pbc_bank-1250,hold_slack_ns,1.9e-05
pbc_bank-1250,period_ns,0.8
pbc_bank-1250,power_mw,36.9305
pbc_bank-1250,setup_slack_ns,0.025579
pbc_bank-1250,synth_cells,12552
pbc_bank-1250,timed_endpoints,32249
pbc_bank-1250,wire_length_um,222439
pbc_top-1200,bench_cycles,11988
pbc_top-1200,bench_ingress_lines_per_kcycle,1000
pbc_top-1200,bench_read_latency_idle_cycles,10
pbc_top-1200,bench_read_lines_per_kcycle,981.4
pbc_top-1200,bench_read_lines_per_kcycle_uncontended,1000
pbc_top-1200,bench_tail_latency_idle_cycles,3
pbc_top-1200,bench_workload_end_ns,9398.9
pbc_top-1200,bench_workload_start_ns,1068.9
pbc_top-1200,cell_area_um2,5506.94
pbc_top-1200,core_area_um2,126279
pbc_top-1200,die_area_um2,127862
pbc_top-1200,excepted_endpoints,18448
pbc_top-1200,exceptions,22
pbc_top-1200,hold_slack_ns,0.006041
pbc_top-1200,max_delays_ns,5.633
pbc_top-1200,multicycles,24
pbc_top-1200,period_ns,0.833
pbc_top-1200,power_mw,185.17
pbc_top-1200,setup_slack_ns,0.037597
pbc_top-1200,synth_cells,21809
pbc_top-1200,timed_endpoints,49799
pbc_top-1200,wire_length_um,832585
pbc_top-1250,bench_cycles,12020
pbc_top-1250,bench_ingress_lines_per_kcycle,1000
pbc_top-1250,bench_read_latency_idle_cycles,10
pbc_top-1250,bench_read_lines_per_kcycle,981.9
pbc_top-1250,bench_read_lines_per_kcycle_uncontended,1000
pbc_top-1250,bench_tail_latency_idle_cycles,3
pbc_top-1250,bench_workload_end_ns,9036.2
pbc_top-1250,bench_workload_start_ns,1036.2
pbc_top-1250,cell_area_um2,5506.94
pbc_top-1250,core_area_um2,126279
pbc_top-1250,die_area_um2,127862
pbc_top-1250,excepted_endpoints,18448
pbc_top-1250,exceptions,22
pbc_top-1250,hold_slack_ns,0.006041
pbc_top-1250,max_delays_ns,4.8
pbc_top-1250,multicycles,24
pbc_top-1250,period_ns,0.8
pbc_top-1250,power_mw,259.97
pbc_top-1250,setup_slack_ns,0.011622
pbc_top-1250,synth_cells,21809
pbc_top-1250,timed_endpoints,49799
pbc_top-1250,wire_length_um,832585
pbc_top_eco-1200,bench_cycles,11988
pbc_top_eco-1200,bench_ingress_lines_per_kcycle,1000
pbc_top_eco-1200,bench_read_latency_idle_cycles,10
pbc_top_eco-1200,bench_read_lines_per_kcycle,981.4
pbc_top_eco-1200,bench_read_lines_per_kcycle_uncontended,1000
pbc_top_eco-1200,bench_tail_latency_idle_cycles,3
pbc_top_eco-1200,bench_workload_end_ns,9398.9
pbc_top_eco-1200,bench_workload_start_ns,1068.9
pbc_top_eco-1200,cell_area_um2,5506.94
pbc_top_eco-1200,core_area_um2,126279
pbc_top_eco-1200,die_area_um2,127862
pbc_top_eco-1200,excepted_endpoints,18448
pbc_top_eco-1200,exceptions,22
pbc_top_eco-1200,hold_slack_ns,0.006041
pbc_top_eco-1200,max_delays_ns,5.633
pbc_top_eco-1200,multicycles,24
pbc_top_eco-1200,period_ns,0.833
pbc_top_eco-1200,power_mw,185.172
pbc_top_eco-1200,setup_slack_ns,0.037597
pbc_top_eco-1200,synth_cells,21661
pbc_top_eco-1200,timed_endpoints,49799
pbc_top_eco-1200,wire_length_um,832791
pbc_top_eco-1250,bench_cycles,12020
pbc_top_eco-1250,bench_ingress_lines_per_kcycle,1000
pbc_top_eco-1250,bench_read_latency_idle_cycles,10
pbc_top_eco-1250,bench_read_lines_per_kcycle,981.9
pbc_top_eco-1250,bench_read_lines_per_kcycle_uncontended,1000
pbc_top_eco-1250,bench_tail_latency_idle_cycles,3
pbc_top_eco-1250,bench_workload_end_ns,9036.2
pbc_top_eco-1250,bench_workload_start_ns,1036.2
pbc_top_eco-1250,cell_area_um2,5506.94
pbc_top_eco-1250,core_area_um2,126279
pbc_top_eco-1250,die_area_um2,127862
pbc_top_eco-1250,excepted_endpoints,18448
pbc_top_eco-1250,exceptions,22
pbc_top_eco-1250,hold_slack_ns,0.006041
pbc_top_eco-1250,max_delays_ns,4.8
pbc_top_eco-1250,multicycles,24
pbc_top_eco-1250,period_ns,0.8
pbc_top_eco-1250,power_mw,192.278
pbc_top_eco-1250,setup_slack_ns,0.011622
pbc_top_eco-1250,synth_cells,21661
pbc_top_eco-1250,timed_endpoints,49799
pbc_top_eco-1250,wire_length_um,832791
