name,figure,value
wallaby_tlb,bench_cycles,9398
wallaby_tlb,bench_hit_latency_max,6
wallaby_tlb,bench_hit_latency_vb_hits,48
wallaby_tlb,bench_idle_end_ns,10428.3
wallaby_tlb,bench_idle_start_ns,9316.3
wallaby_tlb,bench_lookups_per_cycle,2
wallaby_tlb,bench_lookups_per_cycle_random,1.831
wallaby_tlb,bench_offpath_level2_reads,2
wallaby_tlb,bench_offpath_level3_reads,2
wallaby_tlb,bench_parity_errors,0
wallaby_tlb,bench_vb_pair_with_fill_latency_max,5
wallaby_tlb,bench_worst_end_ns,8847.1
wallaby_tlb,bench_worst_lookups,1246
wallaby_tlb,bench_worst_promotions,22
wallaby_tlb,bench_worst_read_beats,438
wallaby_tlb,bench_worst_reads_in_flight,8
wallaby_tlb,bench_worst_start_ns,7735.4
wallaby_tlb,bench_worst_walks,207
wallaby_tlb,cell_area_um2,13750.9
wallaby_tlb,core_area_um2,47873.7
wallaby_tlb,die_area_um2,49821.6
wallaby_tlb,excepted_endpoints,4898
wallaby_tlb,exceptions,17
wallaby_tlb,hold_slack_ns,0.006333
wallaby_tlb,max_delays_ns,2.361
wallaby_tlb,period_ns,1.111
wallaby_tlb,power_mw,62.5143
wallaby_tlb,setup_slack_ns,0.023711
wallaby_tlb,synth_cells,81346
wallaby_tlb,timed_endpoints,102993
wallaby_tlb,wire_length_um,746022
