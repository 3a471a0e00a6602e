name,figure,value
dirslice,bench_cex_resent,12
dirslice,bench_cycles,21133
dirslice,bench_dr11_hits_refused,0
dirslice,bench_dr11_misses_refused,0
dirslice,bench_few_row_patterns,72
dirslice,bench_few_row_retries,0
dirslice,bench_fill_claims_directed,6
dirslice,bench_fill_wait,22
dirslice,bench_fill_wait_free,5
dirslice,bench_held_row_sixth_served,60
dirslice,bench_held_row_trials,60
dirslice,bench_hit_ahead_allocated,4
dirslice,bench_hit_ahead_control_allocated,10
dirslice,bench_hit_ahead_other_way,17
dirslice,bench_hit_ahead_refused,6
dirslice,bench_hit_latency,7
dirslice,bench_hit_pct,90
dirslice,bench_hits_to_uncertain_sets,0
dirslice,bench_intended_hits_missed,0
dirslice,bench_lost_slots,0
dirslice,bench_mb_entries_seen,24
dirslice,bench_mb_peak,20
dirslice,bench_merge_notice_wait,2
dirslice,bench_merges_after_update,36
dirslice,bench_merges_at_fill,48
dirslice,bench_miss_pct,10
dirslice,bench_order_broken,0
dirslice,bench_order_built,47
dirslice,bench_order_burst,8
dirslice,bench_order_trials_refused,52
dirslice,bench_queue8_full_cycles,354
dirslice,bench_queue8_notice_span,233
dirslice,bench_queue8_stalled_returns,81
dirslice,bench_reads_open_at_reset,8
dirslice,bench_return_stall_cycles,4
dirslice,bench_ring_writes_refused_back_to_back,3
dirslice,bench_ring_writes_taken_during_core_reset,4
dirslice,bench_six_row_retries,26
dirslice,bench_sustained_requests,10000
dirslice,bench_vector_mismatches,0
dirslice,bench_victim_behind_hits,8
dirslice,bench_victim_behind_refused,12
dirslice,bench_victim_bound_m_notice,75
dirslice,bench_victim_bound_m_read,67
dirslice,bench_victim_bound_n_notice,76
dirslice,bench_victim_bound_n_read,48
dirslice,bench_victim_bound_queued_m_notice,141
dirslice,bench_victim_bound_queued_m_read,133
dirslice,bench_victim_bound_queued_n_notice,142
dirslice,bench_victim_bound_queued_n_read,114
dirslice,bench_victim_bound_queued_refused,4
dirslice,bench_victim_bound_queued_v_write,132
dirslice,bench_victim_bound_refused,3
dirslice,bench_victim_bound_v_write,66
dirslice,bench_victim_read_built,7
dirslice,bench_victim_read_held_reads,50
dirslice,bench_victims_checked,100
dirslice,bench_walks_forced,42
dirslice,bench_warm_lines,1024
dirslice,bench_wbb_peak,1
dirslice,bench_word_retries,0
dirslice,bench_word_sequences,1600
dirslice,bench_write_queue_retries,0
dirslice,bench_writes_checked_after_reset,8
dirslice,bench_writes_open_at_reset,4
dirslice,cell_area_um2,16589.2
dirslice,core_area_um2,80230.1
dirslice,die_area_um2,82706.2
dirslice,excepted_endpoints,308
dirslice,exceptions,18
dirslice,hold_slack_ns,0.005472
dirslice,max_delays_ns,11.111
dirslice,period_ns,1.111
dirslice,power_mw,187.886
dirslice,setup_slack_ns,0.012045
dirslice,synth_cells,87155
dirslice,timed_endpoints,82342
dirslice,wire_length_um,1.56318e+06
