name,figure,value
pbc_bank,bench_cycles,11976
pbc_bank,bench_ingress_lines_per_kcycle,1000
pbc_bank,bench_read_latency_idle_cycles,10
pbc_bank,bench_read_lines_per_kcycle,982.2
pbc_bank,bench_tail_latency_idle_cycles,3
pbc_bank,bench_workload_end_ns,9398.9
pbc_bank,bench_workload_start_ns,1068.9
pbc_bank,cell_area_um2,2847.81
pbc_bank,core_area_um2,17096.1
pbc_bank,die_area_um2,17740.9
pbc_bank,excepted_endpoints,0
pbc_bank,exceptions,2
pbc_bank,hold_slack_ns,0.009105
pbc_bank,period_ns,0.833
pbc_bank,power_mw,35.7231
pbc_bank,setup_slack_ns,0.010795
pbc_bank,synth_cells,12743
pbc_bank,timed_endpoints,32258
pbc_bank,wire_length_um,216237
