name,figure,value
bongora_rsd,bench_apb_core_wait_states_max,3
bongora_rsd,bench_errors_codewords,1129
bongora_rsd,bench_fast_path_gbps,71.991
bongora_rsd,bench_fast_path_latency_cycles,7
bongora_rsd,bench_full_end_ns,2916.02
bongora_rsd,bench_full_start_ns,910.436
bongora_rsd,bench_idle_end_ns,4208.49
bongora_rsd,bench_idle_start_ns,3208.49
bongora_rsd,bench_low_rate_gbps,48.012
bongora_rsd,bench_low_rate_latency_cycles,7
bongora_rsd,bench_min_core_phase_ps,444
bongora_rsd,bench_rereads_taken,75
bongora_rsd,bench_slow_all_codewords_per_cycle,0.165
bongora_rsd,bench_slow_all_peak_entries,128
bongora_rsd,bench_slow_burst_peak_entries,128
bongora_rsd,bench_slow_latency_max_cycles,575
bongora_rsd,bench_slow_rate_gbps,63.932
bongora_rsd,bench_slow_rate_peak_entries,28
bongora_rsd,bench_withdraw_steps_served_by_hbm,14
bongora_rsd,bench_withdraw_steps_served_by_soc,15
bongora_rsd,bench_workload_codewords,2680
bongora_rsd,cell_area_um2,6501.38
bongora_rsd,core_area_um2,18289.2
bongora_rsd,die_area_um2,19207.2
bongora_rsd,excepted_endpoints,4708
bongora_rsd,exceptions,25
bongora_rsd,hold_slack_ns,0.003741
bongora_rsd,max_delays_ns,0.8889
bongora_rsd,period_ns,0.8889
bongora_rsd,power_mw,108.363
bongora_rsd,setup_slack_ns,0.04811
bongora_rsd,synth_cells,44162
bongora_rsd,timed_endpoints,30924
bongora_rsd,wire_length_um,435868
bongora_rsd_1200,bench_apb_core_wait_states_max,3
bongora_rsd_1200,bench_burst_credit_stall_cycles,0
bongora_rsd_1200,bench_burst_growth_entries,0
bongora_rsd_1200,bench_burst_lone_latency_cycles,34
bongora_rsd_1200,bench_burst_peak_entries,94
bongora_rsd_1200,bench_burst_stall_allowed_cycles,69
bongora_rsd_1200,bench_burst_stall_cycles,67
bongora_rsd_1200,bench_core_edge_trials_same_edge,8
bongora_rsd_1200,bench_errors_codewords,1129
bongora_rsd_1200,bench_fast_path_gbps,76.831
bongora_rsd_1200,bench_fast_path_latency_cycles,7
bongora_rsd_1200,bench_first_access_refusals,6
bongora_rsd_1200,bench_full_end_ns,2745.67
bongora_rsd_1200,bench_full_start_ns,866.42
bongora_rsd_1200,bench_idle_end_ns,4026.01
bongora_rsd_1200,bench_idle_start_ns,3026.01
bongora_rsd_1200,bench_low_rate_gbps,48.012
bongora_rsd_1200,bench_low_rate_latency_cycles,7
bongora_rsd_1200,bench_min_core_phase_ps,416
bongora_rsd_1200,bench_presetn_stopped_end_ns,86642.4
bongora_rsd_1200,bench_rereads_taken,75
bongora_rsd_1200,bench_reset_pairs_end_ns,17919.6
bongora_rsd_1200,bench_slow_all_codewords_per_cycle,0.165
bongora_rsd_1200,bench_slow_all_peak_entries,128
bongora_rsd_1200,bench_slow_burst_peak_entries,128
bongora_rsd_1200,bench_slow_latency_max_cycles,575
bongora_rsd_1200,bench_slow_mix_codewords,6400
bongora_rsd_1200,bench_slow_mix_codewords_per_cycle,1
bongora_rsd_1200,bench_slow_mix_credit_stall_cycles,0
bongora_rsd_1200,bench_slow_mix_gbps,76.831
bongora_rsd_1200,bench_slow_mix_peak_credits_out,36
bongora_rsd_1200,bench_slow_mix_peak_entries,34
bongora_rsd_1200,bench_slow_rate_gbps,68.23
bongora_rsd_1200,bench_slow_rate_peak_entries,30
bongora_rsd_1200,bench_sweep_steps_completed,45
bongora_rsd_1200,bench_sweep_steps_not_taken,7
bongora_rsd_1200,bench_sweep_steps_taken,93
bongora_rsd_1200,bench_withdraw_steps_served_by_hbm,13
bongora_rsd_1200,bench_withdraw_steps_served_by_soc,15
bongora_rsd_1200,bench_workload_codewords,2680
bongora_rsd_1200,cell_area_um2,6837.29
bongora_rsd_1200,core_area_um2,18289.2
bongora_rsd_1200,die_area_um2,19207.2
bongora_rsd_1200,excepted_endpoints,4711
bongora_rsd_1200,exceptions,28
bongora_rsd_1200,hold_slack_ns,0.003012
bongora_rsd_1200,max_delays_ns,0.8333
bongora_rsd_1200,period_ns,0.8333
bongora_rsd_1200,power_mw,115.475
bongora_rsd_1200,setup_slack_ns,0.010059
bongora_rsd_1200,stdcell_leakage_mw,0.0143985
bongora_rsd_1200,synth_cells,45576
bongora_rsd_1200,timed_endpoints,34488
bongora_rsd_1200,wire_length_um,438755
bongora_rsd_1200_eco2,bench_apb_core_wait_states_max,3
bongora_rsd_1200_eco2,bench_burst_credit_stall_cycles,0
bongora_rsd_1200_eco2,bench_burst_growth_entries,0
bongora_rsd_1200_eco2,bench_burst_lone_latency_cycles,34
bongora_rsd_1200_eco2,bench_burst_peak_entries,94
bongora_rsd_1200_eco2,bench_burst_stall_allowed_cycles,69
bongora_rsd_1200_eco2,bench_burst_stall_cycles,67
bongora_rsd_1200_eco2,bench_core_edge_trials_same_edge,8
bongora_rsd_1200_eco2,bench_errors_codewords,1129
bongora_rsd_1200_eco2,bench_fast_path_gbps,76.831
bongora_rsd_1200_eco2,bench_fast_path_latency_cycles,7
bongora_rsd_1200_eco2,bench_first_access_refusals,6
bongora_rsd_1200_eco2,bench_full_end_ns,2745.67
bongora_rsd_1200_eco2,bench_full_start_ns,866.42
bongora_rsd_1200_eco2,bench_idle_end_ns,4026.01
bongora_rsd_1200_eco2,bench_idle_start_ns,3026.01
bongora_rsd_1200_eco2,bench_low_rate_gbps,48.012
bongora_rsd_1200_eco2,bench_low_rate_latency_cycles,7
bongora_rsd_1200_eco2,bench_min_core_phase_ps,416
bongora_rsd_1200_eco2,bench_presetn_stopped_end_ns,158016
bongora_rsd_1200_eco2,bench_rereads_taken,75
bongora_rsd_1200_eco2,bench_reset_pairs_end_ns,17919.6
bongora_rsd_1200_eco2,bench_rst_n_sweep_hbm_write_acknowledge,36
bongora_rsd_1200_eco2,bench_rst_n_sweep_hbm_write_completed,6
bongora_rsd_1200_eco2,bench_rst_n_sweep_hbm_write_completing,12
bongora_rsd_1200_eco2,bench_rst_n_sweep_hbm_write_synchronizer,2
bongora_rsd_1200_eco2,bench_rst_n_sweep_soc_read_acknowledge,17
bongora_rsd_1200_eco2,bench_rst_n_sweep_soc_read_completed,3
bongora_rsd_1200_eco2,bench_rst_n_sweep_soc_read_completing,6
bongora_rsd_1200_eco2,bench_rst_n_sweep_soc_read_synchronizer,2
bongora_rsd_1200_eco2,bench_slow_all_codewords_per_cycle,0.165
bongora_rsd_1200_eco2,bench_slow_all_peak_entries,128
bongora_rsd_1200_eco2,bench_slow_burst_peak_entries,128
bongora_rsd_1200_eco2,bench_slow_latency_max_cycles,575
bongora_rsd_1200_eco2,bench_slow_mix_codewords,6400
bongora_rsd_1200_eco2,bench_slow_mix_codewords_per_cycle,1
bongora_rsd_1200_eco2,bench_slow_mix_credit_stall_cycles,0
bongora_rsd_1200_eco2,bench_slow_mix_gbps,76.831
bongora_rsd_1200_eco2,bench_slow_mix_peak_credits_out,36
bongora_rsd_1200_eco2,bench_slow_mix_peak_entries,34
bongora_rsd_1200_eco2,bench_slow_rate_gbps,68.23
bongora_rsd_1200_eco2,bench_slow_rate_peak_entries,30
bongora_rsd_1200_eco2,bench_sweep_steps_completed,45
bongora_rsd_1200_eco2,bench_sweep_steps_not_taken,7
bongora_rsd_1200_eco2,bench_sweep_steps_taken,93
bongora_rsd_1200_eco2,bench_withdraw_steps_served_by_hbm,13
bongora_rsd_1200_eco2,bench_withdraw_steps_served_by_soc,15
bongora_rsd_1200_eco2,bench_workload_codewords,2680
bongora_rsd_1200_eco2,cell_area_um2,6903.72
bongora_rsd_1200_eco2,core_area_um2,18289.2
bongora_rsd_1200_eco2,die_area_um2,19207.2
bongora_rsd_1200_eco2,excepted_endpoints,4711
bongora_rsd_1200_eco2,exceptions,28
bongora_rsd_1200_eco2,hold_slack_ns,0.002965
bongora_rsd_1200_eco2,max_delays_ns,0.8333
bongora_rsd_1200_eco2,period_ns,0.8333
bongora_rsd_1200_eco2,power_mw,115.477
bongora_rsd_1200_eco2,setup_slack_ns,0.008871
bongora_rsd_1200_eco2,stdcell_leakage_mw,0.0144657
bongora_rsd_1200_eco2,synth_cells,45638
bongora_rsd_1200_eco2,timed_endpoints,34482
bongora_rsd_1200_eco2,wire_length_um,439578
bongora_rsd_1200_eco3,bench_apb_core_wait_states_max,3
bongora_rsd_1200_eco3,bench_burst_credit_stall_cycles,0
bongora_rsd_1200_eco3,bench_burst_growth_entries,0
bongora_rsd_1200_eco3,bench_burst_lone_latency_cycles,34
bongora_rsd_1200_eco3,bench_burst_peak_entries,94
bongora_rsd_1200_eco3,bench_burst_stall_allowed_cycles,69
bongora_rsd_1200_eco3,bench_burst_stall_cycles,67
bongora_rsd_1200_eco3,bench_core_edge_trials_same_edge,8
bongora_rsd_1200_eco3,bench_errors_codewords,1129
bongora_rsd_1200_eco3,bench_fast_path_gbps,76.831
bongora_rsd_1200_eco3,bench_fast_path_latency_cycles,7
bongora_rsd_1200_eco3,bench_first_access_refusals,6
bongora_rsd_1200_eco3,bench_full_end_ns,2745.67
bongora_rsd_1200_eco3,bench_full_start_ns,866.42
bongora_rsd_1200_eco3,bench_idle_end_ns,4026.01
bongora_rsd_1200_eco3,bench_idle_start_ns,3026.01
bongora_rsd_1200_eco3,bench_low_rate_gbps,48.012
bongora_rsd_1200_eco3,bench_low_rate_latency_cycles,7
bongora_rsd_1200_eco3,bench_min_core_phase_ps,416
bongora_rsd_1200_eco3,bench_presetn_stopped_end_ns,158016
bongora_rsd_1200_eco3,bench_rereads_taken,75
bongora_rsd_1200_eco3,bench_reset_pairs_end_ns,17919.6
bongora_rsd_1200_eco3,bench_rst_n_sweep_hbm_write_acknowledge,36
bongora_rsd_1200_eco3,bench_rst_n_sweep_hbm_write_completed,6
bongora_rsd_1200_eco3,bench_rst_n_sweep_hbm_write_completing,12
bongora_rsd_1200_eco3,bench_rst_n_sweep_hbm_write_synchronizer,2
bongora_rsd_1200_eco3,bench_rst_n_sweep_soc_read_acknowledge,17
bongora_rsd_1200_eco3,bench_rst_n_sweep_soc_read_completed,3
bongora_rsd_1200_eco3,bench_rst_n_sweep_soc_read_completing,6
bongora_rsd_1200_eco3,bench_rst_n_sweep_soc_read_synchronizer,2
bongora_rsd_1200_eco3,bench_slow_all_codewords_per_cycle,0.165
bongora_rsd_1200_eco3,bench_slow_all_peak_entries,128
bongora_rsd_1200_eco3,bench_slow_burst_peak_entries,128
bongora_rsd_1200_eco3,bench_slow_latency_max_cycles,575
bongora_rsd_1200_eco3,bench_slow_mix_codewords,6400
bongora_rsd_1200_eco3,bench_slow_mix_codewords_per_cycle,1
bongora_rsd_1200_eco3,bench_slow_mix_credit_stall_cycles,0
bongora_rsd_1200_eco3,bench_slow_mix_gbps,76.831
bongora_rsd_1200_eco3,bench_slow_mix_peak_credits_out,36
bongora_rsd_1200_eco3,bench_slow_mix_peak_entries,34
bongora_rsd_1200_eco3,bench_slow_rate_gbps,68.23
bongora_rsd_1200_eco3,bench_slow_rate_peak_entries,30
bongora_rsd_1200_eco3,bench_sweep_steps_completed,45
bongora_rsd_1200_eco3,bench_sweep_steps_not_taken,7
bongora_rsd_1200_eco3,bench_sweep_steps_taken,93
bongora_rsd_1200_eco3,bench_withdraw_steps_served_by_hbm,13
bongora_rsd_1200_eco3,bench_withdraw_steps_served_by_soc,15
bongora_rsd_1200_eco3,bench_workload_codewords,2680
bongora_rsd_1200_eco3,cell_area_um2,6903.72
bongora_rsd_1200_eco3,core_area_um2,18289.2
bongora_rsd_1200_eco3,die_area_um2,19207.2
bongora_rsd_1200_eco3,excepted_endpoints,4709
bongora_rsd_1200_eco3,exceptions,30
bongora_rsd_1200_eco3,hold_slack_ns,0.002965
bongora_rsd_1200_eco3,max_delays_ns,0.8333
bongora_rsd_1200_eco3,period_ns,0.8333
bongora_rsd_1200_eco3,power_mw,115.477
bongora_rsd_1200_eco3,setup_slack_ns,0.008846
bongora_rsd_1200_eco3,stdcell_leakage_mw,0.0144657
bongora_rsd_1200_eco3,synth_cells,45858
bongora_rsd_1200_eco3,timed_endpoints,34482
bongora_rsd_1200_eco3,wire_length_um,439582
bongora_rsd_1200_portrait,bench_apb_core_wait_states_max,3
bongora_rsd_1200_portrait,bench_burst_credit_stall_cycles,0
bongora_rsd_1200_portrait,bench_burst_growth_entries,0
bongora_rsd_1200_portrait,bench_burst_lone_latency_cycles,34
bongora_rsd_1200_portrait,bench_burst_peak_entries,94
bongora_rsd_1200_portrait,bench_burst_stall_allowed_cycles,69
bongora_rsd_1200_portrait,bench_burst_stall_cycles,67
bongora_rsd_1200_portrait,bench_core_edge_trials_same_edge,8
bongora_rsd_1200_portrait,bench_errors_codewords,1129
bongora_rsd_1200_portrait,bench_fast_path_gbps,76.831
bongora_rsd_1200_portrait,bench_fast_path_latency_cycles,7
bongora_rsd_1200_portrait,bench_first_access_refusals,6
bongora_rsd_1200_portrait,bench_full_end_ns,2745.67
bongora_rsd_1200_portrait,bench_full_start_ns,866.42
bongora_rsd_1200_portrait,bench_idle_end_ns,4026.01
bongora_rsd_1200_portrait,bench_idle_start_ns,3026.01
bongora_rsd_1200_portrait,bench_low_rate_gbps,48.012
bongora_rsd_1200_portrait,bench_low_rate_latency_cycles,7
bongora_rsd_1200_portrait,bench_min_core_phase_ps,416
bongora_rsd_1200_portrait,bench_presetn_stopped_end_ns,158016
bongora_rsd_1200_portrait,bench_rereads_taken,75
bongora_rsd_1200_portrait,bench_reset_pairs_end_ns,17919.6
bongora_rsd_1200_portrait,bench_rst_n_sweep_hbm_write_acknowledge,36
bongora_rsd_1200_portrait,bench_rst_n_sweep_hbm_write_completed,6
bongora_rsd_1200_portrait,bench_rst_n_sweep_hbm_write_completing,12
bongora_rsd_1200_portrait,bench_rst_n_sweep_hbm_write_synchronizer,2
bongora_rsd_1200_portrait,bench_rst_n_sweep_soc_read_acknowledge,17
bongora_rsd_1200_portrait,bench_rst_n_sweep_soc_read_completed,3
bongora_rsd_1200_portrait,bench_rst_n_sweep_soc_read_completing,6
bongora_rsd_1200_portrait,bench_rst_n_sweep_soc_read_synchronizer,2
bongora_rsd_1200_portrait,bench_slow_all_codewords_per_cycle,0.165
bongora_rsd_1200_portrait,bench_slow_all_peak_entries,128
bongora_rsd_1200_portrait,bench_slow_burst_peak_entries,128
bongora_rsd_1200_portrait,bench_slow_latency_max_cycles,575
bongora_rsd_1200_portrait,bench_slow_mix_codewords,6400
bongora_rsd_1200_portrait,bench_slow_mix_codewords_per_cycle,1
bongora_rsd_1200_portrait,bench_slow_mix_credit_stall_cycles,0
bongora_rsd_1200_portrait,bench_slow_mix_gbps,76.831
bongora_rsd_1200_portrait,bench_slow_mix_peak_credits_out,36
bongora_rsd_1200_portrait,bench_slow_mix_peak_entries,34
bongora_rsd_1200_portrait,bench_slow_rate_gbps,68.23
bongora_rsd_1200_portrait,bench_slow_rate_peak_entries,30
bongora_rsd_1200_portrait,bench_sweep_steps_completed,45
bongora_rsd_1200_portrait,bench_sweep_steps_not_taken,7
bongora_rsd_1200_portrait,bench_sweep_steps_taken,93
bongora_rsd_1200_portrait,bench_withdraw_steps_served_by_hbm,13
bongora_rsd_1200_portrait,bench_withdraw_steps_served_by_soc,15
bongora_rsd_1200_portrait,bench_workload_codewords,2680
bongora_rsd_1200_portrait,cell_area_um2,6970.41
bongora_rsd_1200_portrait,core_area_um2,14587
bongora_rsd_1200_portrait,die_area_um2,19207.2
bongora_rsd_1200_portrait,excepted_endpoints,4711
bongora_rsd_1200_portrait,exceptions,28
bongora_rsd_1200_portrait,hold_slack_ns,0.004609
bongora_rsd_1200_portrait,max_delays_ns,0.8333
bongora_rsd_1200_portrait,period_ns,0.8333
bongora_rsd_1200_portrait,power_mw,115.671
bongora_rsd_1200_portrait,setup_slack_ns,0.01007
bongora_rsd_1200_portrait,stdcell_leakage_mw,0.0145559
bongora_rsd_1200_portrait,synth_cells,45638
bongora_rsd_1200_portrait,timed_endpoints,34482
bongora_rsd_1200_portrait,wire_length_um,454101
bongora_rsd_1200_portrait_eco3,bench_apb_core_wait_states_max,3
bongora_rsd_1200_portrait_eco3,bench_burst_credit_stall_cycles,0
bongora_rsd_1200_portrait_eco3,bench_burst_growth_entries,0
bongora_rsd_1200_portrait_eco3,bench_burst_lone_latency_cycles,34
bongora_rsd_1200_portrait_eco3,bench_burst_peak_entries,94
bongora_rsd_1200_portrait_eco3,bench_burst_stall_allowed_cycles,69
bongora_rsd_1200_portrait_eco3,bench_burst_stall_cycles,67
bongora_rsd_1200_portrait_eco3,bench_core_edge_trials_same_edge,8
bongora_rsd_1200_portrait_eco3,bench_errors_codewords,1129
bongora_rsd_1200_portrait_eco3,bench_fast_path_gbps,76.831
bongora_rsd_1200_portrait_eco3,bench_fast_path_latency_cycles,7
bongora_rsd_1200_portrait_eco3,bench_first_access_refusals,6
bongora_rsd_1200_portrait_eco3,bench_full_end_ns,2745.67
bongora_rsd_1200_portrait_eco3,bench_full_start_ns,866.42
bongora_rsd_1200_portrait_eco3,bench_idle_end_ns,4026.01
bongora_rsd_1200_portrait_eco3,bench_idle_start_ns,3026.01
bongora_rsd_1200_portrait_eco3,bench_low_rate_gbps,48.012
bongora_rsd_1200_portrait_eco3,bench_low_rate_latency_cycles,7
bongora_rsd_1200_portrait_eco3,bench_min_core_phase_ps,416
bongora_rsd_1200_portrait_eco3,bench_presetn_stopped_end_ns,158016
bongora_rsd_1200_portrait_eco3,bench_rereads_taken,75
bongora_rsd_1200_portrait_eco3,bench_reset_pairs_end_ns,17919.6
bongora_rsd_1200_portrait_eco3,bench_rst_n_sweep_hbm_write_acknowledge,36
bongora_rsd_1200_portrait_eco3,bench_rst_n_sweep_hbm_write_completed,6
bongora_rsd_1200_portrait_eco3,bench_rst_n_sweep_hbm_write_completing,12
bongora_rsd_1200_portrait_eco3,bench_rst_n_sweep_hbm_write_synchronizer,2
bongora_rsd_1200_portrait_eco3,bench_rst_n_sweep_soc_read_acknowledge,17
bongora_rsd_1200_portrait_eco3,bench_rst_n_sweep_soc_read_completed,3
bongora_rsd_1200_portrait_eco3,bench_rst_n_sweep_soc_read_completing,6
bongora_rsd_1200_portrait_eco3,bench_rst_n_sweep_soc_read_synchronizer,2
bongora_rsd_1200_portrait_eco3,bench_slow_all_codewords_per_cycle,0.165
bongora_rsd_1200_portrait_eco3,bench_slow_all_peak_entries,128
bongora_rsd_1200_portrait_eco3,bench_slow_burst_peak_entries,128
bongora_rsd_1200_portrait_eco3,bench_slow_latency_max_cycles,575
bongora_rsd_1200_portrait_eco3,bench_slow_mix_codewords,6400
bongora_rsd_1200_portrait_eco3,bench_slow_mix_codewords_per_cycle,1
bongora_rsd_1200_portrait_eco3,bench_slow_mix_credit_stall_cycles,0
bongora_rsd_1200_portrait_eco3,bench_slow_mix_gbps,76.831
bongora_rsd_1200_portrait_eco3,bench_slow_mix_peak_credits_out,36
bongora_rsd_1200_portrait_eco3,bench_slow_mix_peak_entries,34
bongora_rsd_1200_portrait_eco3,bench_slow_rate_gbps,68.23
bongora_rsd_1200_portrait_eco3,bench_slow_rate_peak_entries,30
bongora_rsd_1200_portrait_eco3,bench_sweep_steps_completed,45
bongora_rsd_1200_portrait_eco3,bench_sweep_steps_not_taken,7
bongora_rsd_1200_portrait_eco3,bench_sweep_steps_taken,93
bongora_rsd_1200_portrait_eco3,bench_withdraw_steps_served_by_hbm,13
bongora_rsd_1200_portrait_eco3,bench_withdraw_steps_served_by_soc,15
bongora_rsd_1200_portrait_eco3,bench_workload_codewords,2680
bongora_rsd_1200_portrait_eco3,cell_area_um2,6970.41
bongora_rsd_1200_portrait_eco3,core_area_um2,14587
bongora_rsd_1200_portrait_eco3,die_area_um2,19207.2
bongora_rsd_1200_portrait_eco3,excepted_endpoints,4709
bongora_rsd_1200_portrait_eco3,exceptions,30
bongora_rsd_1200_portrait_eco3,hold_slack_ns,0.004607
bongora_rsd_1200_portrait_eco3,max_delays_ns,0.8333
bongora_rsd_1200_portrait_eco3,period_ns,0.8333
bongora_rsd_1200_portrait_eco3,power_mw,115.671
bongora_rsd_1200_portrait_eco3,setup_slack_ns,0.01007
bongora_rsd_1200_portrait_eco3,stdcell_leakage_mw,0.0145559
bongora_rsd_1200_portrait_eco3,synth_cells,45858
bongora_rsd_1200_portrait_eco3,timed_endpoints,34482
bongora_rsd_1200_portrait_eco3,wire_length_um,454113
bongora_rsd_1200_spare,bench_apb_core_wait_states_max,3
bongora_rsd_1200_spare,bench_burst_credit_stall_cycles,0
bongora_rsd_1200_spare,bench_burst_growth_entries,0
bongora_rsd_1200_spare,bench_burst_lone_latency_cycles,34
bongora_rsd_1200_spare,bench_burst_peak_entries,94
bongora_rsd_1200_spare,bench_burst_stall_allowed_cycles,69
bongora_rsd_1200_spare,bench_burst_stall_cycles,67
bongora_rsd_1200_spare,bench_core_edge_trials_same_edge,8
bongora_rsd_1200_spare,bench_errors_codewords,1129
bongora_rsd_1200_spare,bench_fast_path_gbps,76.831
bongora_rsd_1200_spare,bench_fast_path_latency_cycles,7
bongora_rsd_1200_spare,bench_first_access_refusals,6
bongora_rsd_1200_spare,bench_full_end_ns,2745.67
bongora_rsd_1200_spare,bench_full_start_ns,866.42
bongora_rsd_1200_spare,bench_idle_end_ns,4026.01
bongora_rsd_1200_spare,bench_idle_start_ns,3026.01
bongora_rsd_1200_spare,bench_low_rate_gbps,48.012
bongora_rsd_1200_spare,bench_low_rate_latency_cycles,7
bongora_rsd_1200_spare,bench_min_core_phase_ps,416
bongora_rsd_1200_spare,bench_presetn_stopped_end_ns,86642.4
bongora_rsd_1200_spare,bench_rereads_taken,75
bongora_rsd_1200_spare,bench_reset_pairs_end_ns,17919.6
bongora_rsd_1200_spare,bench_slow_all_codewords_per_cycle,0.165
bongora_rsd_1200_spare,bench_slow_all_peak_entries,128
bongora_rsd_1200_spare,bench_slow_burst_peak_entries,128
bongora_rsd_1200_spare,bench_slow_latency_max_cycles,575
bongora_rsd_1200_spare,bench_slow_mix_codewords,6400
bongora_rsd_1200_spare,bench_slow_mix_codewords_per_cycle,1
bongora_rsd_1200_spare,bench_slow_mix_credit_stall_cycles,0
bongora_rsd_1200_spare,bench_slow_mix_gbps,76.831
bongora_rsd_1200_spare,bench_slow_mix_peak_credits_out,36
bongora_rsd_1200_spare,bench_slow_mix_peak_entries,34
bongora_rsd_1200_spare,bench_slow_rate_gbps,68.23
bongora_rsd_1200_spare,bench_slow_rate_peak_entries,30
bongora_rsd_1200_spare,bench_sweep_steps_completed,45
bongora_rsd_1200_spare,bench_sweep_steps_not_taken,7
bongora_rsd_1200_spare,bench_sweep_steps_taken,93
bongora_rsd_1200_spare,bench_withdraw_steps_served_by_hbm,13
bongora_rsd_1200_spare,bench_withdraw_steps_served_by_soc,15
bongora_rsd_1200_spare,bench_workload_codewords,2680
bongora_rsd_1200_spare,cell_area_um2,6903.72
bongora_rsd_1200_spare,core_area_um2,18289.2
bongora_rsd_1200_spare,die_area_um2,19207.2
bongora_rsd_1200_spare,excepted_endpoints,4711
bongora_rsd_1200_spare,exceptions,28
bongora_rsd_1200_spare,hold_slack_ns,0.003018
bongora_rsd_1200_spare,max_delays_ns,0.8333
bongora_rsd_1200_spare,period_ns,0.8333
bongora_rsd_1200_spare,power_mw,115.477
bongora_rsd_1200_spare,setup_slack_ns,0.008871
bongora_rsd_1200_spare,stdcell_leakage_mw,0.0144658
bongora_rsd_1200_spare,synth_cells,45576
bongora_rsd_1200_spare,timed_endpoints,34488
bongora_rsd_1200_spare,wire_length_um,439518
bongora_rsd_eco1,bench_apb_core_wait_states_max,3
bongora_rsd_eco1,bench_core_edge_trials_same_edge,8
bongora_rsd_eco1,bench_errors_codewords,1129
bongora_rsd_eco1,bench_fast_path_gbps,71.991
bongora_rsd_eco1,bench_fast_path_latency_cycles,7
bongora_rsd_eco1,bench_first_access_refusals,6
bongora_rsd_eco1,bench_full_end_ns,2916.02
bongora_rsd_eco1,bench_full_start_ns,910.436
bongora_rsd_eco1,bench_idle_end_ns,4208.49
bongora_rsd_eco1,bench_idle_start_ns,3208.49
bongora_rsd_eco1,bench_low_rate_gbps,48.012
bongora_rsd_eco1,bench_low_rate_latency_cycles,7
bongora_rsd_eco1,bench_min_core_phase_ps,444
bongora_rsd_eco1,bench_presetn_stopped_end_ns,87153.1
bongora_rsd_eco1,bench_rereads_taken,75
bongora_rsd_eco1,bench_reset_pairs_end_ns,17949.6
bongora_rsd_eco1,bench_slow_all_codewords_per_cycle,0.165
bongora_rsd_eco1,bench_slow_all_peak_entries,128
bongora_rsd_eco1,bench_slow_burst_peak_entries,128
bongora_rsd_eco1,bench_slow_latency_max_cycles,575
bongora_rsd_eco1,bench_slow_rate_gbps,63.932
bongora_rsd_eco1,bench_slow_rate_peak_entries,28
bongora_rsd_eco1,bench_sweep_steps_completed,45
bongora_rsd_eco1,bench_sweep_steps_not_taken,6
bongora_rsd_eco1,bench_sweep_steps_taken,94
bongora_rsd_eco1,bench_withdraw_steps_served_by_hbm,14
bongora_rsd_eco1,bench_withdraw_steps_served_by_soc,15
bongora_rsd_eco1,bench_workload_codewords,2680
bongora_rsd_eco1,cell_area_um2,6501.43
bongora_rsd_eco1,core_area_um2,18289.2
bongora_rsd_eco1,die_area_um2,19207.2
bongora_rsd_eco1,excepted_endpoints,4707
bongora_rsd_eco1,exceptions,28
bongora_rsd_eco1,hold_slack_ns,0.003741
bongora_rsd_eco1,max_delays_ns,0.8889
bongora_rsd_eco1,period_ns,0.8889
bongora_rsd_eco1,power_mw,108.363
bongora_rsd_eco1,setup_slack_ns,0.04811
bongora_rsd_eco1,synth_cells,44457
bongora_rsd_eco1,timed_endpoints,30924
bongora_rsd_eco1,wire_length_um,435870
bongora_rsd_eco3,bench_apb_core_wait_states_max,3
bongora_rsd_eco3,bench_core_edge_trials_same_edge,8
bongora_rsd_eco3,bench_errors_codewords,1129
bongora_rsd_eco3,bench_fast_path_gbps,71.991
bongora_rsd_eco3,bench_fast_path_latency_cycles,7
bongora_rsd_eco3,bench_first_access_refusals,6
bongora_rsd_eco3,bench_full_end_ns,2916.02
bongora_rsd_eco3,bench_full_start_ns,910.436
bongora_rsd_eco3,bench_idle_end_ns,4208.49
bongora_rsd_eco3,bench_idle_start_ns,3208.49
bongora_rsd_eco3,bench_low_rate_gbps,48.012
bongora_rsd_eco3,bench_low_rate_latency_cycles,7
bongora_rsd_eco3,bench_min_core_phase_ps,444
bongora_rsd_eco3,bench_presetn_stopped_end_ns,87153.1
bongora_rsd_eco3,bench_rereads_taken,75
bongora_rsd_eco3,bench_reset_pairs_end_ns,17949.6
bongora_rsd_eco3,bench_slow_all_codewords_per_cycle,0.165
bongora_rsd_eco3,bench_slow_all_peak_entries,128
bongora_rsd_eco3,bench_slow_burst_peak_entries,128
bongora_rsd_eco3,bench_slow_latency_max_cycles,575
bongora_rsd_eco3,bench_slow_rate_gbps,63.932
bongora_rsd_eco3,bench_slow_rate_peak_entries,28
bongora_rsd_eco3,bench_sweep_steps_completed,45
bongora_rsd_eco3,bench_sweep_steps_not_taken,6
bongora_rsd_eco3,bench_sweep_steps_taken,94
bongora_rsd_eco3,bench_withdraw_steps_served_by_hbm,14
bongora_rsd_eco3,bench_withdraw_steps_served_by_soc,15
bongora_rsd_eco3,bench_workload_codewords,2680
bongora_rsd_eco3,cell_area_um2,6501.43
bongora_rsd_eco3,core_area_um2,18289.2
bongora_rsd_eco3,die_area_um2,19207.2
bongora_rsd_eco3,excepted_endpoints,4705
bongora_rsd_eco3,exceptions,30
bongora_rsd_eco3,hold_slack_ns,0.003741
bongora_rsd_eco3,max_delays_ns,0.8889
bongora_rsd_eco3,period_ns,0.8889
bongora_rsd_eco3,power_mw,108.23
bongora_rsd_eco3,setup_slack_ns,0.008764
bongora_rsd_eco3,stdcell_leakage_mw,0.0311667
bongora_rsd_eco3,synth_cells,43853
bongora_rsd_eco3,timed_endpoints,30924
bongora_rsd_eco3,wire_length_um,435869
bongora_rsd_power1,bench_apb_core_wait_states_max,3
bongora_rsd_power1,bench_core_edge_trials_same_edge,8
bongora_rsd_power1,bench_errors_codewords,1129
bongora_rsd_power1,bench_fast_path_gbps,71.991
bongora_rsd_power1,bench_fast_path_latency_cycles,7
bongora_rsd_power1,bench_first_access_refusals,6
bongora_rsd_power1,bench_full_end_ns,2916.02
bongora_rsd_power1,bench_full_start_ns,910.436
bongora_rsd_power1,bench_idle_end_ns,4208.49
bongora_rsd_power1,bench_idle_start_ns,3208.49
bongora_rsd_power1,bench_low_rate_gbps,48.012
bongora_rsd_power1,bench_low_rate_latency_cycles,7
bongora_rsd_power1,bench_min_core_phase_ps,444
bongora_rsd_power1,bench_presetn_stopped_end_ns,87153.1
bongora_rsd_power1,bench_rereads_taken,75
bongora_rsd_power1,bench_reset_pairs_end_ns,17949.6
bongora_rsd_power1,bench_slow_all_codewords_per_cycle,0.165
bongora_rsd_power1,bench_slow_all_peak_entries,128
bongora_rsd_power1,bench_slow_burst_peak_entries,128
bongora_rsd_power1,bench_slow_latency_max_cycles,575
bongora_rsd_power1,bench_slow_rate_gbps,63.932
bongora_rsd_power1,bench_slow_rate_peak_entries,28
bongora_rsd_power1,bench_sweep_steps_completed,45
bongora_rsd_power1,bench_sweep_steps_not_taken,6
bongora_rsd_power1,bench_sweep_steps_taken,94
bongora_rsd_power1,bench_withdraw_steps_served_by_hbm,14
bongora_rsd_power1,bench_withdraw_steps_served_by_soc,15
bongora_rsd_power1,bench_workload_codewords,2680
bongora_rsd_power1,cell_area_um2,6501.43
bongora_rsd_power1,core_area_um2,18289.2
bongora_rsd_power1,die_area_um2,19207.2
bongora_rsd_power1,excepted_endpoints,4707
bongora_rsd_power1,exceptions,28
bongora_rsd_power1,hold_slack_ns,0.003741
bongora_rsd_power1,max_delays_ns,0.8889
bongora_rsd_power1,period_ns,0.8889
bongora_rsd_power1,power_mw,108.23
bongora_rsd_power1,setup_slack_ns,0.008771
bongora_rsd_power1,stdcell_leakage_mw,0.0311667
bongora_rsd_power1,synth_cells,44457
bongora_rsd_power1,timed_endpoints,30924
bongora_rsd_power1,wire_length_um,435870
