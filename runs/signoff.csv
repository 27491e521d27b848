name,figure,value
evm_slice,bench_bank0_feedback_per_kcycle,494
evm_slice,bench_bank1_feedback_per_kcycle,488
evm_slice,bench_bist_and_fill_cycles,28759
evm_slice,bench_bist_cycles,21628
evm_slice,bench_control_fill_cycles,8151
evm_slice,bench_cycles,21646
evm_slice,bench_feedback_per_kcycle,1000
evm_slice,bench_fill_cycles,8213
evm_slice,bench_full_queue_refills,48
evm_slice,bench_hash_kernel_size,31
evm_slice,bench_invalid_slot0_refill_seen_after_cycles,11
evm_slice,bench_invalid_slot1_refill_seen_after_cycles,11
evm_slice,bench_invalid_slot2_refill_seen_after_cycles,11
evm_slice,bench_invalid_slot3_refill_seen_after_cycles,11
evm_slice,bench_queued_pair0_cycles,50
evm_slice,bench_queued_pair1_cycles,50
evm_slice,bench_refill0_candidates,2
evm_slice,bench_refill0_seen_after_cycles,19
evm_slice,bench_refill1_candidates,1
evm_slice,bench_refill1_seen_after_cycles,17
evm_slice,bench_refill2_candidates,1
evm_slice,bench_refill2_seen_after_cycles,25
evm_slice,bench_refill3_candidates,1
evm_slice,bench_refill3_seen_after_cycles,14
evm_slice,bench_reg_access_cycles,6
evm_slice,bench_retire_per_kfeedback,234
evm_slice,bench_select_latency_cycles,9
evm_slice,bench_select_per_kcycle,1000
evm_slice,bench_shift_end_ns,2739
evm_slice,bench_shift_register_acks,46
evm_slice,bench_shift_start_ns,9
evm_slice,bench_slice0_events_per_100_cycles,54
evm_slice,bench_slice1_events_per_100_cycles,54
evm_slice,bench_slice2_events_per_100_cycles,54
evm_slice,bench_slice3_events_per_100_cycles,54
evm_slice,bench_steady_cycles,12000
evm_slice,bench_steady_end_ns,19068
evm_slice,bench_steady_start_ns,8150
evm_slice,bench_window_case_cycles,40
evm_slice,cell_area_um2,887.047
evm_slice,core_area_um2,6907.42
evm_slice,die_area_um2,6962.24
evm_slice,excepted_endpoints,0
evm_slice,exceptions,6
evm_slice,hold_slack_ns,0.010007
evm_slice,period_ns,0.909
evm_slice,power_mw,29.1786
evm_slice,setup_slack_ns,0.063756
evm_slice,synth_cells,6083
evm_slice,timed_endpoints,6646
evm_slice,wire_length_um,64559.9
evm_top,bench_bank0_feedback_per_kcycle,494
evm_top,bench_bank1_feedback_per_kcycle,488
evm_top,bench_bist_and_fill_cycles,28759
evm_top,bench_bist_cycles,21628
evm_top,bench_control_fill_cycles,8151
evm_top,bench_cycles,21646
evm_top,bench_feedback_per_kcycle,1000
evm_top,bench_fill_cycles,8213
evm_top,bench_full_queue_refills,48
evm_top,bench_hash_kernel_size,31
evm_top,bench_invalid_slot0_refill_seen_after_cycles,11
evm_top,bench_invalid_slot1_refill_seen_after_cycles,11
evm_top,bench_invalid_slot2_refill_seen_after_cycles,11
evm_top,bench_invalid_slot3_refill_seen_after_cycles,11
evm_top,bench_queued_pair0_cycles,50
evm_top,bench_queued_pair1_cycles,50
evm_top,bench_refill0_candidates,2
evm_top,bench_refill0_seen_after_cycles,19
evm_top,bench_refill1_candidates,1
evm_top,bench_refill1_seen_after_cycles,17
evm_top,bench_refill2_candidates,1
evm_top,bench_refill2_seen_after_cycles,25
evm_top,bench_refill3_candidates,1
evm_top,bench_refill3_seen_after_cycles,14
evm_top,bench_reg_access_cycles,6
evm_top,bench_retire_per_kfeedback,234
evm_top,bench_select_latency_cycles,9
evm_top,bench_select_per_kcycle,1000
evm_top,bench_shift_end_ns,2739
evm_top,bench_shift_register_acks,46
evm_top,bench_shift_start_ns,9
evm_top,bench_slice0_events_per_100_cycles,54
evm_top,bench_slice1_events_per_100_cycles,54
evm_top,bench_slice2_events_per_100_cycles,54
evm_top,bench_slice3_events_per_100_cycles,54
evm_top,bench_steady_cycles,12000
evm_top,bench_steady_end_ns,19068
evm_top,bench_steady_start_ns,8150
evm_top,bench_window_case_cycles,40
evm_top,cell_area_um2,3789.62
evm_top,core_area_um2,50899.8
evm_top,die_area_um2,51144.5
evm_top,excepted_endpoints,3350
evm_top,exceptions,19
evm_top,hold_slack_ns,0.010134
evm_top,max_delays_ns,15.454
evm_top,period_ns,0.909
evm_top,power_mw,146.848
evm_top,setup_slack_ns,0.001372
evm_top,synth_cells,21073
evm_top,timed_endpoints,22528
evm_top,wire_length_um,299164
evm_top-eco1,bench_bank0_feedback_per_kcycle,494
evm_top-eco1,bench_bank1_feedback_per_kcycle,488
evm_top-eco1,bench_bist_and_fill_cycles,28759
evm_top-eco1,bench_bist_cycles,21628
evm_top-eco1,bench_control_fill_cycles,8151
evm_top-eco1,bench_cycles,21646
evm_top-eco1,bench_feedback_per_kcycle,1000
evm_top-eco1,bench_fill_cycles,8213
evm_top-eco1,bench_full_queue_refills,48
evm_top-eco1,bench_hash_kernel_size,31
evm_top-eco1,bench_invalid_slot0_refill_seen_after_cycles,11
evm_top-eco1,bench_invalid_slot1_refill_seen_after_cycles,11
evm_top-eco1,bench_invalid_slot2_refill_seen_after_cycles,11
evm_top-eco1,bench_invalid_slot3_refill_seen_after_cycles,11
evm_top-eco1,bench_queued_pair0_cycles,50
evm_top-eco1,bench_queued_pair1_cycles,50
evm_top-eco1,bench_refill0_candidates,2
evm_top-eco1,bench_refill0_seen_after_cycles,19
evm_top-eco1,bench_refill1_candidates,1
evm_top-eco1,bench_refill1_seen_after_cycles,17
evm_top-eco1,bench_refill2_candidates,1
evm_top-eco1,bench_refill2_seen_after_cycles,25
evm_top-eco1,bench_refill3_candidates,1
evm_top-eco1,bench_refill3_seen_after_cycles,14
evm_top-eco1,bench_reg_access_cycles,6
evm_top-eco1,bench_retire_per_kfeedback,234
evm_top-eco1,bench_select_latency_cycles,9
evm_top-eco1,bench_select_per_kcycle,1000
evm_top-eco1,bench_shift_end_ns,2739
evm_top-eco1,bench_shift_register_acks,46
evm_top-eco1,bench_shift_start_ns,9
evm_top-eco1,bench_slice0_events_per_100_cycles,54
evm_top-eco1,bench_slice1_events_per_100_cycles,54
evm_top-eco1,bench_slice2_events_per_100_cycles,54
evm_top-eco1,bench_slice3_events_per_100_cycles,54
evm_top-eco1,bench_steady_cycles,12000
evm_top-eco1,bench_steady_end_ns,19068
evm_top-eco1,bench_steady_start_ns,8150
evm_top-eco1,bench_window_case_cycles,40
evm_top-eco1,cell_area_um2,3806.01
evm_top-eco1,core_area_um2,50899.8
evm_top-eco1,die_area_um2,51144.5
evm_top-eco1,excepted_endpoints,3344
evm_top-eco1,exceptions,19
evm_top-eco1,hold_slack_ns,0.005307
evm_top-eco1,max_delays_ns,15.454
evm_top-eco1,period_ns,0.909
evm_top-eco1,power_mw,147.197
evm_top-eco1,setup_slack_ns,0.003853
evm_top-eco1,synth_cells,21100
evm_top-eco1,timed_endpoints,22564
evm_top-eco1,wire_length_um,299170
evm_top-eco2,bench_bank0_feedback_per_kcycle,494
evm_top-eco2,bench_bank1_feedback_per_kcycle,488
evm_top-eco2,bench_bist_and_fill_cycles,28759
evm_top-eco2,bench_bist_cycles,21628
evm_top-eco2,bench_control_fill_cycles,8151
evm_top-eco2,bench_cycles,21646
evm_top-eco2,bench_feedback_per_kcycle,1000
evm_top-eco2,bench_fill_cycles,8213
evm_top-eco2,bench_full_queue_refills,48
evm_top-eco2,bench_hash_kernel_size,31
evm_top-eco2,bench_invalid_slot0_refill_seen_after_cycles,11
evm_top-eco2,bench_invalid_slot1_refill_seen_after_cycles,11
evm_top-eco2,bench_invalid_slot2_refill_seen_after_cycles,11
evm_top-eco2,bench_invalid_slot3_refill_seen_after_cycles,11
evm_top-eco2,bench_queued_pair0_cycles,50
evm_top-eco2,bench_queued_pair1_cycles,50
evm_top-eco2,bench_refill0_candidates,2
evm_top-eco2,bench_refill0_seen_after_cycles,19
evm_top-eco2,bench_refill1_candidates,1
evm_top-eco2,bench_refill1_seen_after_cycles,17
evm_top-eco2,bench_refill2_candidates,1
evm_top-eco2,bench_refill2_seen_after_cycles,25
evm_top-eco2,bench_refill3_candidates,1
evm_top-eco2,bench_refill3_seen_after_cycles,14
evm_top-eco2,bench_reg_access_cycles,6
evm_top-eco2,bench_retire_per_kfeedback,234
evm_top-eco2,bench_select_latency_cycles,9
evm_top-eco2,bench_select_per_kcycle,1000
evm_top-eco2,bench_shift_end_ns,2739
evm_top-eco2,bench_shift_register_acks,46
evm_top-eco2,bench_shift_start_ns,9
evm_top-eco2,bench_slice0_events_per_100_cycles,54
evm_top-eco2,bench_slice1_events_per_100_cycles,54
evm_top-eco2,bench_slice2_events_per_100_cycles,54
evm_top-eco2,bench_slice3_events_per_100_cycles,54
evm_top-eco2,bench_steady_cycles,12000
evm_top-eco2,bench_steady_end_ns,19068
evm_top-eco2,bench_steady_start_ns,8150
evm_top-eco2,bench_window_case_cycles,40
evm_top-eco2,cell_area_um2,3806.01
evm_top-eco2,core_area_um2,50899.8
evm_top-eco2,die_area_um2,51144.5
evm_top-eco2,excepted_endpoints,3344
evm_top-eco2,exceptions,19
evm_top-eco2,hold_slack_ns,0.005307
evm_top-eco2,max_delays_ns,15.454
evm_top-eco2,period_ns,0.909
evm_top-eco2,power_mw,147.198
evm_top-eco2,setup_slack_ns,0.003852
evm_top-eco2,synth_cells,21100
evm_top-eco2,timed_endpoints,22564
evm_top-eco2,wire_length_um,299170
