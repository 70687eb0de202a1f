name,figure,value
calicut_mud-base,bench_accepted_permille,1000
calicut_mud-base,bench_counter_error_races,0
calicut_mud-base,bench_counter_error_windows,17
calicut_mud-base,bench_cycles,19749
calicut_mud-base,bench_slot_cycles,3081
calicut_mud-base,bench_slot_output_cycles,2563
calicut_mud-base,bench_workload_end_ns,17940
calicut_mud-base,bench_workload_start_ns,70
calicut_mud-base,cell_area_um2,2770.89
calicut_mud-base,core_area_um2,265696
calicut_mud-base,die_area_um2,266635
calicut_mud-base,excepted_endpoints,352
calicut_mud-base,exceptions,14
calicut_mud-base,hold_slack_ns,0.002357
calicut_mud-base,max_delays_ns,13.409
calicut_mud-base,period_ns,0.909
calicut_mud-base,power_mw,407.644
calicut_mud-base,setup_slack_ns,0.023844
calicut_mud-base,synth_cells,11897
calicut_mud-base,timed_endpoints,17670
calicut_mud-base,wire_length_um,239433
calicut_mud-base_eco,bench_accepted_permille,1000
calicut_mud-base_eco,bench_counter_error_races,0
calicut_mud-base_eco,bench_counter_error_windows,17
calicut_mud-base_eco,bench_cycles,19749
calicut_mud-base_eco,bench_slot_cycles,3081
calicut_mud-base_eco,bench_slot_output_cycles,2563
calicut_mud-base_eco,bench_workload_end_ns,17940
calicut_mud-base_eco,bench_workload_start_ns,70
calicut_mud-base_eco,cell_area_um2,2793.08
calicut_mud-base_eco,core_area_um2,265696
calicut_mud-base_eco,die_area_um2,266635
calicut_mud-base_eco,excepted_endpoints,352
calicut_mud-base_eco,exceptions,14
calicut_mud-base_eco,hold_slack_ns,0.005877
calicut_mud-base_eco,max_delays_ns,13.409
calicut_mud-base_eco,period_ns,0.909
calicut_mud-base_eco,power_mw,407.981
calicut_mud-base_eco,setup_slack_ns,0.028436
calicut_mud-base_eco,synth_cells,11897
calicut_mud-base_eco,timed_endpoints,17670
calicut_mud-base_eco,wire_length_um,239639
calicut_mud-final_eco,bench_accepted_permille,1000
calicut_mud-final_eco,bench_counter_error_races,0
calicut_mud-final_eco,bench_counter_error_windows,17
calicut_mud-final_eco,bench_cycles,15876
calicut_mud-final_eco,bench_slot_cycles,3549
calicut_mud-final_eco,bench_slot_output_cycles,3031
calicut_mud-final_eco,bench_workload_end_ns,14420
calicut_mud-final_eco,bench_workload_start_ns,70
calicut_mud-final_eco,cell_area_um2,2782.1
calicut_mud-final_eco,core_area_um2,265696
calicut_mud-final_eco,die_area_um2,266635
calicut_mud-final_eco,excepted_endpoints,352
calicut_mud-final_eco,exceptions,14
calicut_mud-final_eco,hold_slack_ns,0.003775
calicut_mud-final_eco,max_delays_ns,13.409
calicut_mud-final_eco,period_ns,0.909
calicut_mud-final_eco,power_mw,435.184
calicut_mud-final_eco,setup_slack_ns,0.022152
calicut_mud-final_eco,synth_cells,11879
calicut_mud-final_eco,timed_endpoints,17670
calicut_mud-final_eco,wire_length_um,232724
mud_slice-base,bench_accepted_permille,1000
mud_slice-base,bench_cycles,19749
mud_slice-base,bench_slot_cycles,3081
mud_slice-base,bench_slot_output_cycles,2563
mud_slice-base,bench_workload_end_ns,17940
mud_slice-base,bench_workload_start_ns,70
mud_slice-base,cell_area_um2,10978.3
mud_slice-base,core_area_um2,28162.3
mud_slice-base,die_area_um2,28325.1
mud_slice-base,excepted_endpoints,0
mud_slice-base,exceptions,4
mud_slice-base,hold_slack_ns,0.00552
mud_slice-base,period_ns,0.909
mud_slice-base,power_mw,49.4685
mud_slice-base,setup_slack_ns,0.003873
mud_slice-base,synth_cells,79706
mud_slice-base,timed_endpoints,38258
mud_slice-base,wire_length_um,433535
mud_slice-base_eco,bench_accepted_permille,1000
mud_slice-base_eco,bench_cycles,19749
mud_slice-base_eco,bench_slot_cycles,3081
mud_slice-base_eco,bench_slot_output_cycles,2563
mud_slice-base_eco,bench_workload_end_ns,17940
mud_slice-base_eco,bench_workload_start_ns,70
mud_slice-base_eco,cell_area_um2,10938.4
mud_slice-base_eco,core_area_um2,28162.3
mud_slice-base_eco,die_area_um2,28325.1
mud_slice-base_eco,excepted_endpoints,0
mud_slice-base_eco,exceptions,4
mud_slice-base_eco,hold_slack_ns,0.000983
mud_slice-base_eco,period_ns,0.909
mud_slice-base_eco,power_mw,49.4126
mud_slice-base_eco,setup_slack_ns,0.008461
mud_slice-base_eco,synth_cells,79706
mud_slice-base_eco,timed_endpoints,38258
mud_slice-base_eco,wire_length_um,432552
mud_slice-final,bench_accepted_permille,1000
mud_slice-final,bench_cycles,15876
mud_slice-final,bench_slot_cycles,3549
mud_slice-final,bench_slot_output_cycles,3031
mud_slice-final,bench_workload_end_ns,14420
mud_slice-final,bench_workload_start_ns,70
mud_slice-final,cell_area_um2,11672.2
mud_slice-final,core_area_um2,28162.3
mud_slice-final,die_area_um2,28325.1
mud_slice-final,excepted_endpoints,0
mud_slice-final,exceptions,4
mud_slice-final,hold_slack_ns,0.006618
mud_slice-final,period_ns,0.909
mud_slice-final,power_mw,52.8926
mud_slice-final,setup_slack_ns,0.008484
mud_slice-final,synth_cells,84562
mud_slice-final,timed_endpoints,40626
mud_slice-final,wire_length_um,469218
