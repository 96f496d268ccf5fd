name,figure,value
caiman_ddc,bench_cycles,69441
caiman_ddc,bench_cycles_per_pixel,8
caiman_ddc,bench_latency_cycles,8247
caiman_ddc,bench_latency_presented_cycles,8254
caiman_ddc,cell_area_um2,9395.42
caiman_ddc,core_area_um2,24493.6
caiman_ddc,die_area_um2,25875.5
caiman_ddc,excepted_endpoints,5482
caiman_ddc,exceptions,16
caiman_ddc,hold_slack_ns,0.009467
caiman_ddc,max_delays_ns,34.54
caiman_ddc,period_ns,0.68
caiman_ddc,power_mw,97.833
caiman_ddc,setup_slack_ns,0.013514
caiman_ddc,synth_cells,47376
caiman_ddc,timed_endpoints,50310
caiman_ddc,wire_length_um,402559
caiman_ddc_1600,bench_cycles,69755
caiman_ddc_1600,bench_cycles_per_pixel,8
caiman_ddc_1600,bench_latency_cycles,8247
caiman_ddc_1600,bench_latency_presented_cycles,8254
caiman_ddc_1600,cell_area_um2,9315.4
caiman_ddc_1600,core_area_um2,24493.6
caiman_ddc_1600,die_area_um2,25875.5
caiman_ddc_1600,excepted_endpoints,5490
caiman_ddc_1600,exceptions,16
caiman_ddc_1600,hold_slack_ns,0.006964
caiman_ddc_1600,max_delays_ns,34.375
caiman_ddc_1600,period_ns,0.625
caiman_ddc_1600,power_mw,105.504
caiman_ddc_1600,setup_slack_ns,0.016472
caiman_ddc_1600,synth_cells,47995
caiman_ddc_1600,timed_endpoints,50318
caiman_ddc_1600,wire_length_um,397775
caiman_ddc_flag_mask,bench_cycles,69441
caiman_ddc_flag_mask,bench_cycles_per_pixel,8
caiman_ddc_flag_mask,bench_latency_cycles,8247
caiman_ddc_flag_mask,bench_latency_presented_cycles,8254
caiman_ddc_flag_mask,cell_area_um2,9395.88
caiman_ddc_flag_mask,core_area_um2,24493.6
caiman_ddc_flag_mask,die_area_um2,25875.5
caiman_ddc_flag_mask,excepted_endpoints,5482
caiman_ddc_flag_mask,exceptions,16
caiman_ddc_flag_mask,hold_slack_ns,0.009467
caiman_ddc_flag_mask,max_delays_ns,34.54
caiman_ddc_flag_mask,period_ns,0.68
caiman_ddc_flag_mask,power_mw,97.8342
caiman_ddc_flag_mask,setup_slack_ns,0.013514
caiman_ddc_flag_mask,synth_cells,47211
caiman_ddc_flag_mask,timed_endpoints,50314
caiman_ddc_flag_mask,wire_length_um,402671
caiman_ddc_flags_off,bench_cycles,69441
caiman_ddc_flags_off,bench_cycles_per_pixel,8
caiman_ddc_flags_off,bench_latency_cycles,8247
caiman_ddc_flags_off,bench_latency_presented_cycles,8254
caiman_ddc_flags_off,cell_area_um2,9248.08
caiman_ddc_flags_off,core_area_um2,24493.6
caiman_ddc_flags_off,die_area_um2,25875.5
caiman_ddc_flags_off,excepted_endpoints,5490
caiman_ddc_flags_off,exceptions,16
caiman_ddc_flags_off,hold_slack_ns,0.0082
caiman_ddc_flags_off,max_delays_ns,34.54
caiman_ddc_flags_off,period_ns,0.68
caiman_ddc_flags_off,power_mw,95.2841
caiman_ddc_flags_off,setup_slack_ns,0.009421
caiman_ddc_flags_off,synth_cells,47181
caiman_ddc_flags_off,timed_endpoints,50318
caiman_ddc_flags_off,wire_length_um,406557
caiman_ddc_power_recovery,bench_cycles,69441
caiman_ddc_power_recovery,bench_cycles_per_pixel,8
caiman_ddc_power_recovery,bench_latency_cycles,8247
caiman_ddc_power_recovery,bench_latency_presented_cycles,8254
caiman_ddc_power_recovery,cell_area_um2,9164.48
caiman_ddc_power_recovery,core_area_um2,24493.6
caiman_ddc_power_recovery,die_area_um2,25875.5
caiman_ddc_power_recovery,excepted_endpoints,5482
caiman_ddc_power_recovery,exceptions,16
caiman_ddc_power_recovery,hold_slack_ns,0.008183
caiman_ddc_power_recovery,logic_power_mw,37.164
caiman_ddc_power_recovery,max_delays_ns,34.54
caiman_ddc_power_recovery,period_ns,0.68
caiman_ddc_power_recovery,power_mw,95.2783
caiman_ddc_power_recovery,setup_slack_ns,0.009399
caiman_ddc_power_recovery,synth_cells,47211
caiman_ddc_power_recovery,timed_endpoints,50314
caiman_ddc_power_recovery,wire_length_um,405513
caiman_ddc_reset_race,bench_cycles,69441
caiman_ddc_reset_race,bench_cycles_per_pixel,8
caiman_ddc_reset_race,bench_latency_cycles,8247
caiman_ddc_reset_race,bench_latency_presented_cycles,8254
caiman_ddc_reset_race,cell_area_um2,9250.86
caiman_ddc_reset_race,core_area_um2,24493.6
caiman_ddc_reset_race,die_area_um2,25875.5
caiman_ddc_reset_race,excepted_endpoints,5494
caiman_ddc_reset_race,exceptions,17
caiman_ddc_reset_race,hold_slack_ns,0.006845
caiman_ddc_reset_race,max_delays_ns,25.9643
caiman_ddc_reset_race,period_ns,0.68
caiman_ddc_reset_race,power_mw,95.2969
caiman_ddc_reset_race,setup_slack_ns,0.005625
caiman_ddc_reset_race,synth_cells,47543
caiman_ddc_reset_race,timed_endpoints,50334
caiman_ddc_reset_race,wire_length_um,406939
caiman_ddc_reset_race_1600,bench_cycles,69755
caiman_ddc_reset_race_1600,bench_cycles_per_pixel,8
caiman_ddc_reset_race_1600,bench_latency_cycles,8247
caiman_ddc_reset_race_1600,bench_latency_presented_cycles,8254
caiman_ddc_reset_race_1600,cell_area_um2,9317.89
caiman_ddc_reset_race_1600,core_area_um2,24493.6
caiman_ddc_reset_race_1600,die_area_um2,25875.5
caiman_ddc_reset_race_1600,excepted_endpoints,5494
caiman_ddc_reset_race_1600,exceptions,17
caiman_ddc_reset_race_1600,hold_slack_ns,0.006989
caiman_ddc_reset_race_1600,max_delays_ns,25.7282
caiman_ddc_reset_race_1600,period_ns,0.625
caiman_ddc_reset_race_1600,power_mw,105.516
caiman_ddc_reset_race_1600,setup_slack_ns,0.010433
caiman_ddc_reset_race_1600,synth_cells,48194
caiman_ddc_reset_race_1600,timed_endpoints,50334
caiman_ddc_reset_race_1600,wire_length_um,398192
caiman_ddc_spares,bench_cycles,69441
caiman_ddc_spares,bench_cycles_per_pixel,8
caiman_ddc_spares,bench_latency_cycles,8247
caiman_ddc_spares,bench_latency_presented_cycles,8254
caiman_ddc_spares,cell_area_um2,9248.08
caiman_ddc_spares,core_area_um2,24493.6
caiman_ddc_spares,die_area_um2,25875.5
caiman_ddc_spares,excepted_endpoints,5482
caiman_ddc_spares,exceptions,16
caiman_ddc_spares,hold_slack_ns,0.0082
caiman_ddc_spares,max_delays_ns,34.54
caiman_ddc_spares,period_ns,0.68
caiman_ddc_spares,power_mw,95.2807
caiman_ddc_spares,setup_slack_ns,0.009404
caiman_ddc_spares,synth_cells,47211
caiman_ddc_spares,timed_endpoints,50314
caiman_ddc_spares,wire_length_um,406231
caiman_ddc_tree,bench_cycles,69441
caiman_ddc_tree,bench_cycles_per_pixel,8
caiman_ddc_tree,bench_latency_cycles,8247
caiman_ddc_tree,bench_latency_presented_cycles,8254
caiman_ddc_tree,cell_area_um2,9248.37
caiman_ddc_tree,core_area_um2,24493.6
caiman_ddc_tree,die_area_um2,25875.5
caiman_ddc_tree,excepted_endpoints,5490
caiman_ddc_tree,exceptions,16
caiman_ddc_tree,hold_slack_ns,0.006844
caiman_ddc_tree,max_delays_ns,34.54
caiman_ddc_tree,period_ns,0.68
caiman_ddc_tree,power_mw,95.2878
caiman_ddc_tree,setup_slack_ns,0.005616
caiman_ddc_tree,synth_cells,47181
caiman_ddc_tree,timed_endpoints,50318
caiman_ddc_tree,wire_length_um,406559
