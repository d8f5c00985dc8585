name,figure,value
pbc_bank,bench_cycles,11988
pbc_bank,bench_ingress_lines_per_kcycle,1000
pbc_bank,bench_read_latency_idle_cycles,10
pbc_bank,bench_read_lines_per_kcycle,979.4
pbc_bank,bench_read_lines_per_kcycle_uncontended,1000
pbc_bank,bench_tail_latency_idle_cycles,3
pbc_bank,bench_workload_end_ns,9398.9
pbc_bank,bench_workload_start_ns,1068.9
pbc_bank,cell_area_um2,2544.28
pbc_bank,core_area_um2,17096.1
pbc_bank,die_area_um2,17740.9
pbc_bank,excepted_endpoints,0
pbc_bank,exceptions,2
pbc_bank,hold_slack_ns,0.008331
pbc_bank,period_ns,0.833
pbc_bank,power_mw,35.5882
pbc_bank,setup_slack_ns,0.034087
pbc_bank,synth_cells,12529
pbc_bank,timed_endpoints,32258
pbc_bank,wire_length_um,224935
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
pbc_bank-1250,power_mw,53.073
pbc_bank-1250,setup_slack_ns,0.025579
pbc_bank-1250,synth_cells,12552
pbc_bank-1250,timed_endpoints,32249
pbc_bank-1250,wire_length_um,222439
pbc_top,bench_cycles,11988
pbc_top,bench_ingress_lines_per_kcycle,1000
pbc_top,bench_read_latency_idle_cycles,10
pbc_top,bench_read_lines_per_kcycle,981.4
pbc_top,bench_read_lines_per_kcycle_uncontended,1000
pbc_top,bench_tail_latency_idle_cycles,3
pbc_top,bench_workload_end_ns,9398.9
pbc_top,bench_workload_start_ns,1068.9
pbc_top,cell_area_um2,5665.66
pbc_top,core_area_um2,126279
pbc_top,die_area_um2,127862
pbc_top,excepted_endpoints,18320
pbc_top,exceptions,22
pbc_top,hold_slack_ns,0.00892
pbc_top,max_delays_ns,5.633
pbc_top,multicycles,24
pbc_top,period_ns,0.833
pbc_top,power_mw,186.09
pbc_top,setup_slack_ns,0.02009
pbc_top,synth_cells,21646
pbc_top,timed_endpoints,49799
pbc_top,wire_length_um,843708
pbc_top_eco,bench_cycles,11988
pbc_top_eco,bench_ingress_lines_per_kcycle,1000
pbc_top_eco,bench_read_latency_idle_cycles,10
pbc_top_eco,bench_read_lines_per_kcycle,981.4
pbc_top_eco,bench_read_lines_per_kcycle_uncontended,1000
pbc_top_eco,bench_tail_latency_idle_cycles,3
pbc_top_eco,bench_workload_end_ns,9398.9
pbc_top_eco,bench_workload_start_ns,1068.9
pbc_top_eco,cell_area_um2,5675.41
pbc_top_eco,core_area_um2,126279
pbc_top_eco,die_area_um2,127862
pbc_top_eco,excepted_endpoints,18448
pbc_top_eco,exceptions,22
pbc_top_eco,hold_slack_ns,0.00892
pbc_top_eco,max_delays_ns,5.633
pbc_top_eco,multicycles,24
pbc_top_eco,period_ns,0.833
pbc_top_eco,power_mw,186.094
pbc_top_eco,setup_slack_ns,0.01999
pbc_top_eco,synth_cells,21662
pbc_top_eco,timed_endpoints,49799
pbc_top_eco,wire_length_um,844259
