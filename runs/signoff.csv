name,figure,value
kva_slice,bench_one_bank_updates_per_kcycle,526
kva_slice,bench_updates_per_kcycle,884
kva_slice,bench_workload_kicks_per_kcycle,72
kva_slice,bench_workload_overflows_per_kcycle,0
kva_slice,bench_workload_records_average,461
kva_slice,bench_workload_spills,5
kva_slice,bench_workload_stash_used_average_x10,12
kva_slice,cell_area_um2,7011.81
kva_slice,core_area_um2,25122.7
kva_slice,die_area_um2,25822.1
kva_slice,excepted_endpoints,774
kva_slice,exceptions,12
kva_slice,hold_slack_ns,0.01101
kva_slice,period_ns,0.851
kva_slice,power_mw,86.8559
kva_slice,setup_slack_ns,0.040282
kva_slice,synth_cells,31745
kva_slice,timed_endpoints,68118
kva_slice,wire_length_um,397258
