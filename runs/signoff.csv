name,figure,value
cmc_slice,bench_apb_push_retries,124
cmc_slice,bench_config_transfer_cycles,72
cmc_slice,bench_dram_burst_beside_slow_chunks_pct,100
cmc_slice,bench_dram_burst_pct,100
cmc_slice,bench_four_sector_read_rsp_pct,85.47
cmc_slice,bench_hit_command_edges,8
cmc_slice,bench_host_accept_pct,98.23
cmc_slice,bench_mbist_cycles,2616
cmc_slice,bench_metadata_hit_pct,93.6
cmc_slice,bench_same_block_write_accept_pct,27.97
cmc_slice,bench_slot_bound_response_pct,100
cmc_slice,bench_slot_bound_trickle_response_pct,100
cmc_slice,bench_workload_cycles,2079
cmc_slice,bench_workload_end_ns,2965
cmc_slice,bench_workload_start_ns,420.37
cmc_slice,bench_write_burst_pct,100
cmc_slice,bench_write_full_burst_pct,50
cmc_slice,bench_writes_answered_with_data_held,3
cmc_slice,cell_area_um2,8758.03
cmc_slice,core_area_um2,28442.4
cmc_slice,die_area_um2,28772.1
cmc_slice,excepted_endpoints,0
cmc_slice,exceptions,8
cmc_slice,hold_slack_ns,0.010887
cmc_slice,period_ns,1.25
cmc_slice,power_mw,64.1949
cmc_slice,setup_slack_ns,0.006059
cmc_slice,synth_cells,62135
cmc_slice,timed_endpoints,63684
cmc_slice,wire_length_um,625490
fairway_cmc,bench_apb_push_retries,124
fairway_cmc,bench_config_transfer_cycles,72
fairway_cmc,bench_dram_burst_beside_slow_chunks_pct,100
fairway_cmc,bench_dram_burst_pct,100
fairway_cmc,bench_four_sector_read_rsp_pct,85.47
fairway_cmc,bench_hit_command_edges,8
fairway_cmc,bench_host_accept_pct,98.23
fairway_cmc,bench_mbist_cycles,2616
fairway_cmc,bench_metadata_hit_pct,93.6
fairway_cmc,bench_same_block_write_accept_pct,27.97
fairway_cmc,bench_slot_bound_response_pct,100
fairway_cmc,bench_slot_bound_trickle_response_pct,100
fairway_cmc,bench_workload_cycles,2079
fairway_cmc,bench_workload_end_ns,2965
fairway_cmc,bench_workload_start_ns,420.37
fairway_cmc,bench_write_burst_pct,100
fairway_cmc,bench_write_full_burst_pct,50
fairway_cmc,bench_writes_answered_with_data_held,3
fairway_cmc,cell_area_um2,5359.7
fairway_cmc,core_area_um2,163670
fairway_cmc,die_area_um2,164483
fairway_cmc,die_aspect,1.3989
fairway_cmc,excepted_endpoints,1862
fairway_cmc,exceptions,17
fairway_cmc,hold_slack_ns,0.003008
fairway_cmc,max_delays_ns,11.25
fairway_cmc,period_ns,1.25
fairway_cmc,power_mw,269.519
fairway_cmc,setup_slack_ns,0.005535
fairway_cmc,synth_cells,33455
fairway_cmc,timed_endpoints,46491
fairway_cmc,wire_length_um,636797
