name,figure,value
cheviot_tlb,bench_axi_edges,1366
cheviot_tlb,bench_axi_write_ready_in_core_reset_cycles_max,4
cheviot_tlb,bench_conflict_free_accept_pct,100
cheviot_tlb,bench_core_reset_active_cycles_max,4
cheviot_tlb,bench_core_reset_release_cycles_max,4
cheviot_tlb,bench_cycles,3570
cheviot_tlb,bench_fill_before_hit_count,8
cheviot_tlb,bench_fill_window_offset_first,-10
cheviot_tlb,bench_fill_window_offset_last,12
cheviot_tlb,bench_four_bank_miss_hit_latency_max_cycles,20
cheviot_tlb,bench_hit_latency_base_cycles,19
cheviot_tlb,bench_hit_latency_max_cycles,19
cheviot_tlb,bench_hit_latency_min_cycles,19
cheviot_tlb,bench_inv_none_response_cycles,2
cheviot_tlb,bench_l2_outstanding_peak,32
cheviot_tlb,bench_l2_requests,916
cheviot_tlb,bench_lost_page_extra_max_cycles,6
cheviot_tlb,bench_parked_miss_wait_cycles,310
cheviot_tlb,bench_shared_lookup_latency_max_cycles,19
cheviot_tlb,bench_split_warp_fills_reordered,3
cheviot_tlb,bench_stream_take_gap_max_cycles,7
cheviot_tlb,bench_vmid_walk_count,2
cheviot_tlb,bench_vmid_walk_idle_cycles,136
cheviot_tlb,bench_vmid_walk_max_cycles,136
cheviot_tlb,cell_area_um2,5177.55
cheviot_tlb,core_area_um2,23128.7
cheviot_tlb,die_area_um2,102041
cheviot_tlb,hold_slack_ns,0.005404
cheviot_tlb,period_ns,0.709
cheviot_tlb,power_mw,201.932
cheviot_tlb,setup_slack_ns,0.004824
cheviot_tlb,synth_cells,30658
cheviot_tlb,wire_length_um,644478
coalescer,bench_axi_edges,1366
coalescer,bench_axi_write_ready_in_core_reset_cycles_max,4
coalescer,bench_conflict_free_accept_pct,100
coalescer,bench_core_reset_active_cycles_max,4
coalescer,bench_core_reset_release_cycles_max,4
coalescer,bench_cycles,3570
coalescer,bench_fill_before_hit_count,8
coalescer,bench_four_bank_miss_hit_latency_max_cycles,20
coalescer,bench_hit_latency_base_cycles,19
coalescer,bench_hit_latency_max_cycles,19
coalescer,bench_hit_latency_min_cycles,19
coalescer,bench_inv_none_response_cycles,2
coalescer,bench_l2_outstanding_peak,32
coalescer,bench_l2_requests,916
coalescer,bench_lost_page_extra_max_cycles,6
coalescer,bench_parked_miss_wait_cycles,310
coalescer,bench_shared_lookup_latency_max_cycles,19
coalescer,bench_split_warp_fills_reordered,3
coalescer,bench_stream_take_gap_max_cycles,7
coalescer,bench_vmid_walk_idle_cycles,138
coalescer,bench_vmid_walk_max_cycles,222
coalescer,cell_area_um2,8471.4
coalescer,core_area_um2,13403.7
coalescer,die_area_um2,13687.8
coalescer,excepted_endpoints,0
coalescer,exceptions,1
coalescer,hold_slack_ns,0.008557
coalescer,period_ns,0.709
coalescer,power_mw,10.5354
coalescer,setup_slack_ns,0.021223
coalescer,synth_cells,43596
coalescer,timed_endpoints,56460
coalescer,wire_length_um,402768
tlb_banks,bench_axi_edges,1366
tlb_banks,bench_axi_write_ready_in_core_reset_cycles_max,4
tlb_banks,bench_conflict_free_accept_pct,100
tlb_banks,bench_core_reset_active_cycles_max,4
tlb_banks,bench_core_reset_release_cycles_max,4
tlb_banks,bench_cycles,3570
tlb_banks,bench_fill_before_hit_count,8
tlb_banks,bench_fill_window_offset_first,-10
tlb_banks,bench_fill_window_offset_last,12
tlb_banks,bench_four_bank_miss_hit_latency_max_cycles,20
tlb_banks,bench_hit_latency_base_cycles,19
tlb_banks,bench_hit_latency_max_cycles,19
tlb_banks,bench_hit_latency_min_cycles,19
tlb_banks,bench_inv_none_response_cycles,2
tlb_banks,bench_l2_outstanding_peak,32
tlb_banks,bench_l2_requests,916
tlb_banks,bench_lost_page_extra_max_cycles,6
tlb_banks,bench_parked_miss_wait_cycles,310
tlb_banks,bench_shared_lookup_latency_max_cycles,19
tlb_banks,bench_split_warp_fills_reordered,3
tlb_banks,bench_stream_take_gap_max_cycles,7
tlb_banks,bench_vmid_walk_idle_cycles,138
tlb_banks,bench_vmid_walk_max_cycles,222
tlb_banks,cell_area_um2,3913.29
tlb_banks,core_area_um2,15422.3
tlb_banks,die_area_um2,15704.5
tlb_banks,excepted_endpoints,0
tlb_banks,exceptions,1
tlb_banks,hold_slack_ns,0.01068
tlb_banks,period_ns,0.709
tlb_banks,power_mw,115.279
tlb_banks,setup_slack_ns,0.005202
tlb_banks,synth_cells,26103
tlb_banks,timed_endpoints,22232
tlb_banks,wire_length_um,237677
