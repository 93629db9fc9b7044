name,figure,value
bloater_fdi,bench_cycles,475547
bloater_fdi,bench_early_close_32k_8k_stall_bound_cycles,0
bloater_fdi,bench_early_close_32k_8k_stall_max_cycles,0
bloater_fdi,bench_early_close_32k_8k_stall_total_cycles,0
bloater_fdi,bench_early_close_32k_stall_bound_cycles,21232
bloater_fdi,bench_early_close_32k_stall_max_cycles,15534
bloater_fdi,bench_early_close_32k_stall_total_cycles,15534
bloater_fdi,bench_fall_32k_8k_stall_bound_cycles,464
bloater_fdi,bench_fall_32k_8k_stall_max_cycles,0
bloater_fdi,bench_fall_32k_8k_stall_total_cycles,0
bloater_fdi,bench_full_32k_lone_drain_cycles,32779
bloater_fdi,bench_full_32k_pair_stall_cycles,0
bloater_fdi,bench_in_cycles_per_cell,2
bloater_fdi,bench_in_span_cycles,450018
bloater_fdi,bench_in_stall_total_cycles,0
bloater_fdi,bench_in_valid_low_cycles,0
bloater_fdi,bench_out_cycles_per_cell,1.97523
bloater_fdi,bench_out_window_cells,201000
bloater_fdi,bench_out_window_cycles,397020
bloater_fdi,bench_out_window_model_cycles,397019
bloater_fdi,bench_pair_32k_8k_stall_bound_cycles,4095
bloater_fdi,bench_pair_32k_8k_stall_max_cycles,4093
bloater_fdi,bench_pair_32k_8k_stall_total_cycles,4093
bloater_fdi,bench_pipe_disable_resume_cycles,15
bloater_fdi,bench_pipe_enable_resume_cells,11
bloater_fdi,bench_sink_stop_pipe0_cycles_to_stall,11175
bloater_fdi,bench_sink_stop_pipe0_other_cells,9
bloater_fdi,bench_sink_stop_pipe3_cycles_to_stall,9
bloater_fdi,bench_sink_stop_pipe3_other_cells,12
bloater_fdi,cell_area_um2,1.03008e+06
bloater_fdi,core_area_um2,8.90915e+06
bloater_fdi,die_area_um2,9.07504e+06
bloater_fdi,excepted_endpoints,14454
bloater_fdi,exceptions,16
bloater_fdi,hold_slack_ns,0.021675
bloater_fdi,max_delays_ns,51.904
bloater_fdi,period_ns,11.904
bloater_fdi,power_mw,31.629
bloater_fdi,setup_slack_ns,0.373086
bloater_fdi,synth_cells,48433
bloater_fdi,timed_endpoints,49786
bloater_fdi,wire_length_um,5.63294e+06
bloater_fdi_eco,bench_cycles,475547
bloater_fdi_eco,bench_early_close_32k_8k_stall_bound_cycles,0
bloater_fdi_eco,bench_early_close_32k_8k_stall_max_cycles,0
bloater_fdi_eco,bench_early_close_32k_8k_stall_total_cycles,0
bloater_fdi_eco,bench_early_close_32k_stall_bound_cycles,21232
bloater_fdi_eco,bench_early_close_32k_stall_max_cycles,15534
bloater_fdi_eco,bench_early_close_32k_stall_total_cycles,15534
bloater_fdi_eco,bench_fall_32k_8k_stall_bound_cycles,464
bloater_fdi_eco,bench_fall_32k_8k_stall_max_cycles,0
bloater_fdi_eco,bench_fall_32k_8k_stall_total_cycles,0
bloater_fdi_eco,bench_full_32k_lone_drain_cycles,32779
bloater_fdi_eco,bench_full_32k_pair_stall_cycles,0
bloater_fdi_eco,bench_in_cycles_per_cell,2
bloater_fdi_eco,bench_in_span_cycles,450018
bloater_fdi_eco,bench_in_stall_total_cycles,0
bloater_fdi_eco,bench_in_valid_low_cycles,0
bloater_fdi_eco,bench_out_cycles_per_cell,1.97523
bloater_fdi_eco,bench_out_window_cells,201000
bloater_fdi_eco,bench_out_window_cycles,397020
bloater_fdi_eco,bench_out_window_model_cycles,397019
bloater_fdi_eco,bench_pair_32k_8k_stall_bound_cycles,4095
bloater_fdi_eco,bench_pair_32k_8k_stall_max_cycles,4093
bloater_fdi_eco,bench_pair_32k_8k_stall_total_cycles,4093
bloater_fdi_eco,bench_pipe_disable_resume_cycles,15
bloater_fdi_eco,bench_pipe_enable_resume_cells,11
bloater_fdi_eco,bench_sink_stop_pipe0_cycles_to_stall,11175
bloater_fdi_eco,bench_sink_stop_pipe0_other_cells,9
bloater_fdi_eco,bench_sink_stop_pipe3_cycles_to_stall,9
bloater_fdi_eco,bench_sink_stop_pipe3_other_cells,12
bloater_fdi_eco,cell_area_um2,1.0301e+06
bloater_fdi_eco,core_area_um2,8.90915e+06
bloater_fdi_eco,die_area_um2,9.07504e+06
bloater_fdi_eco,excepted_endpoints,14454
bloater_fdi_eco,exceptions,16
bloater_fdi_eco,hold_slack_ns,0.021688
bloater_fdi_eco,max_delays_ns,51.428
bloater_fdi_eco,period_ns,11.428
bloater_fdi_eco,power_mw,32.9134
bloater_fdi_eco,setup_slack_ns,0.072491
bloater_fdi_eco,synth_cells,48433
bloater_fdi_eco,timed_endpoints,49786
bloater_fdi_eco,wire_length_um,5.63307e+06
