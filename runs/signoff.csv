name,figure,value
wallaby_tlb,bench_balanced_end_ns,4287.9
wallaby_tlb,bench_balanced_start_ns,2063.9
wallaby_tlb,bench_cycles,9564
wallaby_tlb,bench_hit_latency_max,6
wallaby_tlb,bench_hit_latency_vb_hits,48
wallaby_tlb,bench_idle_end_ns,10612.9
wallaby_tlb,bench_idle_start_ns,9500.9
wallaby_tlb,bench_latency_end_ns,7234.7
wallaby_tlb,bench_latency_start_ns,6781.4
wallaby_tlb,bench_lookups_per_cycle,2
wallaby_tlb,bench_lookups_per_cycle_random,1.835
wallaby_tlb,bench_offpath_level2_reads,2
wallaby_tlb,bench_offpath_level3_reads,2
wallaby_tlb,bench_parity_errors,0
wallaby_tlb,bench_random_end_ns,6588.6
wallaby_tlb,bench_random_start_ns,4364.6
wallaby_tlb,bench_vb_pair_with_fill_latency_max,5
wallaby_tlb,bench_worst_bank_fills,29
wallaby_tlb,bench_worst_end_ns,8886
wallaby_tlb,bench_worst_faulting_walks,27
wallaby_tlb,bench_worst_lookups,1936
wallaby_tlb,bench_worst_lookups_per_cycle,1.935
wallaby_tlb,bench_worst_promotions,16
wallaby_tlb,bench_worst_read_beats,160
wallaby_tlb,bench_worst_reads_in_flight,8
wallaby_tlb,bench_worst_reads_in_flight_mean,6.52
wallaby_tlb,bench_worst_start_ns,7774
wallaby_tlb,bench_worst_vb_hits,63
wallaby_tlb,bench_worst_walks,40
wallaby_tlb,cell_area_um2,13707.6
wallaby_tlb,core_area_um2,47873.7
wallaby_tlb,die_area_um2,49380.7
wallaby_tlb,excepted_endpoints,21635
wallaby_tlb,exceptions,18
wallaby_tlb,hold_slack_ns,0.007113
wallaby_tlb,max_delays_ns,7.361
wallaby_tlb,period_ns,1.111
wallaby_tlb,power_mw,73.8244
wallaby_tlb,setup_slack_ns,0.035951
wallaby_tlb,synth_cells,81539
wallaby_tlb,timed_endpoints,119702
wallaby_tlb,wire_length_um,742974
