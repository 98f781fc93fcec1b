name,figure,value
l1d,bench_byte_store_per_kcycle,1000
l1d,bench_cycles,4806
l1d,bench_load_hits_per_kcycle,1000
l1d,bench_store_hits_per_kcycle,1000
l1d,bench_stride32_store_per_kcycle,503
l1d,bench_workload_end_ns,5524
l1d,bench_workload_start_ns,2497
l1d,cell_area_um2,5703.16
l1d,core_area_um2,30793
l1d,die_area_um2,32360.6
l1d,excepted_endpoints,0
l1d,exceptions,1
l1d,hold_slack_ns,0.002076
l1d,period_ns,1.176
l1d,power_mw,88.8588
l1d,setup_slack_ns,0.062005
l1d,synth_cells,31792
l1d,timed_endpoints,31980
l1d,wire_length_um,444679
l1d_tlb_flush,bench_byte_store_per_kcycle,1000
l1d_tlb_flush,bench_cycles,4806
l1d_tlb_flush,bench_load_hits_per_kcycle,1000
l1d_tlb_flush,bench_store_hits_per_kcycle,1000
l1d_tlb_flush,bench_stride32_store_per_kcycle,503
l1d_tlb_flush,bench_workload_end_ns,5524
l1d_tlb_flush,bench_workload_start_ns,2497
l1d_tlb_flush,cell_area_um2,5634.11
l1d_tlb_flush,core_area_um2,30793
l1d_tlb_flush,die_area_um2,32360.6
l1d_tlb_flush,excepted_endpoints,0
l1d_tlb_flush,exceptions,1
l1d_tlb_flush,hold_slack_ns,0.006548
l1d_tlb_flush,period_ns,1.176
l1d_tlb_flush,power_mw,88.4725
l1d_tlb_flush,setup_slack_ns,0.027726
l1d_tlb_flush,synth_cells,31433
l1d_tlb_flush,timed_endpoints,31980
l1d_tlb_flush,wire_length_um,441071
