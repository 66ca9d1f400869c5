name,figure,value
detmold_tpu,bench_issue_per_kcycle,1000
detmold_tpu,bench_pin_latency_cycles,10
detmold_tpu,cell_area_um2,424156
detmold_tpu,core_area_um2,5.43909e+06
detmold_tpu,die_area_um2,5.5428e+06
detmold_tpu,excepted_endpoints,339
detmold_tpu,exceptions,14
detmold_tpu,hold_slack_ns,0.072601
detmold_tpu,max_delays_ns,12.6
detmold_tpu,period_ns,12.658
detmold_tpu,power_mw,117.106
detmold_tpu,setup_slack_ns,0.423398
detmold_tpu,synth_cells,28570
detmold_tpu,timed_endpoints,33910
detmold_tpu,wire_length_um,4.35759e+06
detmold_tpu_1_1,bench_issue_per_kcycle,1000
detmold_tpu_1_1,bench_pin_latency_cycles,10
detmold_tpu_1_1,bench_release_wait_states,9
detmold_tpu_1_1,bench_release_wait_states_busy,10
detmold_tpu_1_1,cell_area_um2,424164
detmold_tpu_1_1,core_area_um2,5.43909e+06
detmold_tpu_1_1,die_area_um2,5.5428e+06
detmold_tpu_1_1,excepted_endpoints,329
detmold_tpu_1_1,exceptions,15
detmold_tpu_1_1,hold_slack_ns,0.072601
detmold_tpu_1_1,max_delays_ns,12.6
detmold_tpu_1_1,period_ns,12.658
detmold_tpu_1_1,power_mw,117.106
detmold_tpu_1_1,setup_slack_ns,0.423398
detmold_tpu_1_1,synth_cells,28573
detmold_tpu_1_1,timed_endpoints,33909
detmold_tpu_1_1,wire_length_um,4.35761e+06
detmold_tpu_1_2,bench_issue_per_kcycle,1000
detmold_tpu_1_2,bench_pin_latency_cycles,10
detmold_tpu_1_2,bench_release_wait_states,9
detmold_tpu_1_2,bench_release_wait_states_busy,10
detmold_tpu_1_2,cell_area_um2,424164
detmold_tpu_1_2,core_area_um2,5.43909e+06
detmold_tpu_1_2,die_area_um2,5.5428e+06
detmold_tpu_1_2,excepted_endpoints,329
detmold_tpu_1_2,exceptions,18
detmold_tpu_1_2,hold_slack_ns,0.057477
detmold_tpu_1_2,max_delays_ns,12.6
detmold_tpu_1_2,period_ns,12.658
detmold_tpu_1_2,power_mw,117.106
detmold_tpu_1_2,setup_slack_ns,0.423398
detmold_tpu_1_2,synth_cells,28573
detmold_tpu_1_2,timed_endpoints,47663
detmold_tpu_1_2,wire_length_um,4.35761e+06
detmold_tpu_1_3,bench_issue_per_kcycle,1000
detmold_tpu_1_3,bench_pin_latency_cycles,10
detmold_tpu_1_3,bench_release_wait_states,9
detmold_tpu_1_3,bench_release_wait_states_busy,10
detmold_tpu_1_3,cell_area_um2,424685
detmold_tpu_1_3,core_area_um2,5.43909e+06
detmold_tpu_1_3,die_area_um2,5.5428e+06
detmold_tpu_1_3,excepted_endpoints,329
detmold_tpu_1_3,exceptions,17
detmold_tpu_1_3,hold_slack_ns,0.057804
detmold_tpu_1_3,max_delays_ns,12.6
detmold_tpu_1_3,period_ns,12.658
detmold_tpu_1_3,power_mw,117.107
detmold_tpu_1_3,setup_slack_ns,0.428415
detmold_tpu_1_3,synth_cells,28573
detmold_tpu_1_3,timed_endpoints,54397
detmold_tpu_1_3,wire_length_um,4.36663e+06
detmold_tpu_1_4,bench_issue_per_kcycle,1000
detmold_tpu_1_4,bench_pin_latency_cycles,10
detmold_tpu_1_4,bench_release_wait_states,9
detmold_tpu_1_4,bench_release_wait_states_busy,10
detmold_tpu_1_4,cell_area_um2,440093
detmold_tpu_1_4,core_area_um2,5.43909e+06
detmold_tpu_1_4,die_area_um2,5.5428e+06
detmold_tpu_1_4,excepted_endpoints,413
detmold_tpu_1_4,exceptions,17
detmold_tpu_1_4,hold_slack_ns,0.062385
detmold_tpu_1_4,max_delays_ns,12.6
detmold_tpu_1_4,period_ns,12.658
detmold_tpu_1_4,power_mw,117.792
detmold_tpu_1_4,setup_slack_ns,0.505031
detmold_tpu_1_4,synth_cells,28912
detmold_tpu_1_4,timed_endpoints,54694
detmold_tpu_1_4,wire_length_um,4.48937e+06
detmold_tpu_90,bench_issue_per_kcycle,1000
detmold_tpu_90,bench_pin_latency_cycles,10
detmold_tpu_90,bench_release_wait_states,9
detmold_tpu_90,bench_release_wait_states_busy,10
detmold_tpu_90,cell_area_um2,448132
detmold_tpu_90,core_area_um2,5.43909e+06
detmold_tpu_90,die_area_um2,5.5428e+06
detmold_tpu_90,excepted_endpoints,389
detmold_tpu_90,exceptions,20
detmold_tpu_90,hold_slack_ns,0.092427
detmold_tpu_90,max_delays_ns,11.1
detmold_tpu_90,period_ns,11.111
detmold_tpu_90,power_mw,124.93
detmold_tpu_90,setup_slack_ns,0.761042
detmold_tpu_90,synth_cells,31027
detmold_tpu_90,timed_endpoints,47699
detmold_tpu_90,wire_length_um,4.7947e+06
detmold_tpu_90_2_1,bench_issue_per_kcycle,1000
detmold_tpu_90_2_1,bench_pin_latency_cycles,10
detmold_tpu_90_2_1,bench_release_wait_states,9
detmold_tpu_90_2_1,bench_release_wait_states_busy,10
detmold_tpu_90_2_1,cell_area_um2,448735
detmold_tpu_90_2_1,core_area_um2,5.43909e+06
detmold_tpu_90_2_1,die_area_um2,5.5428e+06
detmold_tpu_90_2_1,excepted_endpoints,389
detmold_tpu_90_2_1,exceptions,19
detmold_tpu_90_2_1,hold_slack_ns,0.092548
detmold_tpu_90_2_1,max_delays_ns,11.1
detmold_tpu_90_2_1,period_ns,11.111
detmold_tpu_90_2_1,power_mw,124.949
detmold_tpu_90_2_1,setup_slack_ns,0.765275
detmold_tpu_90_2_1,synth_cells,31027
detmold_tpu_90_2_1,timed_endpoints,54434
detmold_tpu_90_2_1,wire_length_um,4.80956e+06
detmold_tpu_90_2_2,bench_issue_per_kcycle,1000
detmold_tpu_90_2_2,bench_pin_latency_cycles,10
detmold_tpu_90_2_2,bench_release_wait_states,9
detmold_tpu_90_2_2,bench_release_wait_states_busy,10
detmold_tpu_90_2_2,cell_area_um2,458323
detmold_tpu_90_2_2,core_area_um2,5.43909e+06
detmold_tpu_90_2_2,die_area_um2,5.5428e+06
detmold_tpu_90_2_2,excepted_endpoints,357
detmold_tpu_90_2_2,exceptions,19
detmold_tpu_90_2_2,hold_slack_ns,0.036408
detmold_tpu_90_2_2,max_delays_ns,11.1
detmold_tpu_90_2_2,period_ns,11.111
detmold_tpu_90_2_2,power_mw,125.269
detmold_tpu_90_2_2,setup_slack_ns,0.963269
detmold_tpu_90_2_2,synth_cells,31305
detmold_tpu_90_2_2,timed_endpoints,54673
detmold_tpu_90_2_2,wire_length_um,4.98933e+06
