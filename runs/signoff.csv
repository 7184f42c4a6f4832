name,figure,value
rcfl_cbank,bench_alloc_latency_max_cycles,5
rcfl_cbank,bench_alloc_latency_min_cycles,5
rcfl_cbank,bench_allocations_per_cycle,4
rcfl_cbank,bench_cycles,14658
rcfl_cbank,bench_decrements_per_cycle,8
rcfl_cbank,bench_dispatch_stall_cycles,0
rcfl_cbank,bench_fence_full_cycles,45
rcfl_cbank,bench_one_port_allocations_per_cycle,1
rcfl_cbank,bench_one_port_decrements_per_cycle,8
rcfl_cbank,bench_one_port_hold_allocations_per_cycle,0.999
rcfl_cbank,bench_one_port_sets_per_cycle,1
rcfl_cbank,bench_sets_per_cycle,4
rcfl_cbank,bench_steady_end_ns,6121.1
rcfl_cbank,bench_steady_start_ns,946.7
rcfl_cbank,cell_area_um2,3008
rcfl_cbank,core_area_um2,8985.77
rcfl_cbank,die_area_um2,9415.47
rcfl_cbank,excepted_endpoints,0
rcfl_cbank,exceptions,2
rcfl_cbank,hold_slack_ns,0.011828
rcfl_cbank,period_ns,1.176
rcfl_cbank,power_less_memories_mw,5.13087
rcfl_cbank,power_mw,40.0322
rcfl_cbank,setup_slack_ns,0.06037
rcfl_cbank,synth_cells,16210
rcfl_cbank,timed_endpoints,13424
rcfl_cbank,wire_length_um,189512
rcfl_cbank_final,bench_alloc_latency_max_cycles,5
rcfl_cbank_final,bench_alloc_latency_min_cycles,5
rcfl_cbank_final,bench_allocations_per_cycle,4
rcfl_cbank_final,bench_cycles,18436
rcfl_cbank_final,bench_decrements_per_cycle,8
rcfl_cbank_final,bench_deny_latency_max_cycles,5
rcfl_cbank_final,bench_deny_latency_min_cycles,5
rcfl_cbank_final,bench_deq_ready_low_cycles,35
rcfl_cbank_final,bench_deq_ready_low_port0_cycles,35
rcfl_cbank_final,bench_deq_ready_low_port1_cycles,35
rcfl_cbank_final,bench_deq_ready_low_port2_cycles,35
rcfl_cbank_final,bench_deq_ready_low_port3_cycles,35
rcfl_cbank_final,bench_deq_ready_low_port4_cycles,35
rcfl_cbank_final,bench_deq_ready_low_port5_cycles,35
rcfl_cbank_final,bench_deq_ready_low_port6_cycles,35
rcfl_cbank_final,bench_deq_ready_low_port7_cycles,35
rcfl_cbank_final,bench_dispatch_stall_cycles,0
rcfl_cbank_final,bench_fence_full_cycles,54
rcfl_cbank_final,bench_one_port_allocations_per_cycle,1
rcfl_cbank_final,bench_one_port_decrements_per_cycle,8
rcfl_cbank_final,bench_one_port_hold_allocations_per_cycle,0.999
rcfl_cbank_final,bench_one_port_sets_per_cycle,1
rcfl_cbank_final,bench_pool_bound_allocations_per_cycle,3.763
rcfl_cbank_final,bench_pool_bound_denials_per_cycle,0.237
rcfl_cbank_final,bench_sets_per_cycle,4
rcfl_cbank_final,bench_steady_end_ns,6121.1
rcfl_cbank_final,bench_steady_start_ns,946.7
rcfl_cbank_final,bench_turn_period_port0_cycles,18
rcfl_cbank_final,bench_turn_period_port1_cycles,18
rcfl_cbank_final,bench_turn_period_port2_cycles,18
rcfl_cbank_final,bench_turn_period_port3_cycles,18
rcfl_cbank_final,bench_turn_period_port4_cycles,18
rcfl_cbank_final,bench_turn_period_port5_cycles,18
rcfl_cbank_final,bench_turn_period_port6_cycles,18
rcfl_cbank_final,bench_turn_period_port7_cycles,18
rcfl_cbank_final,cell_area_um2,3069.63
rcfl_cbank_final,core_area_um2,8985.77
rcfl_cbank_final,die_area_um2,9415.47
rcfl_cbank_final,excepted_endpoints,0
rcfl_cbank_final,exceptions,2
rcfl_cbank_final,hold_slack_ns,0.010247
rcfl_cbank_final,period_ns,1.176
rcfl_cbank_final,power_less_memories_mw,5.51012
rcfl_cbank_final,power_mw,40.406
rcfl_cbank_final,setup_slack_ns,0.051312
rcfl_cbank_final,synth_cells,16316
rcfl_cbank_final,timed_endpoints,13940
rcfl_cbank_final,wire_length_um,192085
rcfl_flist,bench_alloc_latency_max_cycles,5
rcfl_flist,bench_alloc_latency_min_cycles,5
rcfl_flist,bench_allocations_per_cycle,4
rcfl_flist,bench_cycles,14658
rcfl_flist,bench_decrements_per_cycle,8
rcfl_flist,bench_dispatch_stall_cycles,0
rcfl_flist,bench_fence_full_cycles,45
rcfl_flist,bench_one_port_allocations_per_cycle,1
rcfl_flist,bench_one_port_decrements_per_cycle,8
rcfl_flist,bench_one_port_hold_allocations_per_cycle,0.999
rcfl_flist,bench_one_port_sets_per_cycle,1
rcfl_flist,bench_sets_per_cycle,4
rcfl_flist,bench_steady_end_ns,6121.1
rcfl_flist,bench_steady_start_ns,946.7
rcfl_flist,cell_area_um2,4189.69
rcfl_flist,core_area_um2,35117.4
rcfl_flist,die_area_um2,36047.5
rcfl_flist,excepted_endpoints,0
rcfl_flist,exceptions,2
rcfl_flist,hold_slack_ns,0.008856
rcfl_flist,period_ns,1.176
rcfl_flist,power_less_memories_mw,5.41294
rcfl_flist,power_mw,72.7912
rcfl_flist,setup_slack_ns,0.082777
rcfl_flist,synth_cells,17699
rcfl_flist,timed_endpoints,28236
rcfl_flist,wire_length_um,215124
rcfl_flist_final,bench_alloc_latency_max_cycles,5
rcfl_flist_final,bench_alloc_latency_min_cycles,5
rcfl_flist_final,bench_allocations_per_cycle,4
rcfl_flist_final,bench_cycles,18436
rcfl_flist_final,bench_decrements_per_cycle,8
rcfl_flist_final,bench_deny_latency_max_cycles,5
rcfl_flist_final,bench_deny_latency_min_cycles,5
rcfl_flist_final,bench_deq_ready_low_cycles,35
rcfl_flist_final,bench_deq_ready_low_port0_cycles,35
rcfl_flist_final,bench_deq_ready_low_port1_cycles,35
rcfl_flist_final,bench_deq_ready_low_port2_cycles,35
rcfl_flist_final,bench_deq_ready_low_port3_cycles,35
rcfl_flist_final,bench_deq_ready_low_port4_cycles,35
rcfl_flist_final,bench_deq_ready_low_port5_cycles,35
rcfl_flist_final,bench_deq_ready_low_port6_cycles,35
rcfl_flist_final,bench_deq_ready_low_port7_cycles,35
rcfl_flist_final,bench_dispatch_stall_cycles,0
rcfl_flist_final,bench_fence_full_cycles,54
rcfl_flist_final,bench_one_port_allocations_per_cycle,1
rcfl_flist_final,bench_one_port_decrements_per_cycle,8
rcfl_flist_final,bench_one_port_hold_allocations_per_cycle,0.999
rcfl_flist_final,bench_one_port_sets_per_cycle,1
rcfl_flist_final,bench_pool_bound_allocations_per_cycle,3.763
rcfl_flist_final,bench_pool_bound_denials_per_cycle,0.237
rcfl_flist_final,bench_sets_per_cycle,4
rcfl_flist_final,bench_steady_end_ns,6121.1
rcfl_flist_final,bench_steady_start_ns,946.7
rcfl_flist_final,bench_turn_period_port0_cycles,18
rcfl_flist_final,bench_turn_period_port1_cycles,18
rcfl_flist_final,bench_turn_period_port2_cycles,18
rcfl_flist_final,bench_turn_period_port3_cycles,18
rcfl_flist_final,bench_turn_period_port4_cycles,18
rcfl_flist_final,bench_turn_period_port5_cycles,18
rcfl_flist_final,bench_turn_period_port6_cycles,18
rcfl_flist_final,bench_turn_period_port7_cycles,18
rcfl_flist_final,cell_area_um2,4469
rcfl_flist_final,core_area_um2,35117.4
rcfl_flist_final,die_area_um2,36047.5
rcfl_flist_final,excepted_endpoints,0
rcfl_flist_final,exceptions,2
rcfl_flist_final,hold_slack_ns,0.009545
rcfl_flist_final,period_ns,1.176
rcfl_flist_final,power_less_memories_mw,5.78756
rcfl_flist_final,power_mw,73.1691
rcfl_flist_final,setup_slack_ns,0.074158
rcfl_flist_final,synth_cells,18683
rcfl_flist_final,timed_endpoints,30780
rcfl_flist_final,wire_length_um,225449
rcfl_top,bench_alloc_latency_max_cycles,5
rcfl_top,bench_alloc_latency_min_cycles,5
rcfl_top,bench_allocations_per_cycle,4
rcfl_top,bench_cycles,14658
rcfl_top,bench_decrements_per_cycle,8
rcfl_top,bench_deq_ready_low_cycles,35
rcfl_top,bench_deq_ready_low_port0_cycles,35
rcfl_top,bench_deq_ready_low_port1_cycles,35
rcfl_top,bench_deq_ready_low_port2_cycles,35
rcfl_top,bench_deq_ready_low_port3_cycles,35
rcfl_top,bench_deq_ready_low_port4_cycles,35
rcfl_top,bench_deq_ready_low_port5_cycles,35
rcfl_top,bench_deq_ready_low_port6_cycles,35
rcfl_top,bench_deq_ready_low_port7_cycles,35
rcfl_top,bench_dispatch_stall_cycles,0
rcfl_top,bench_fence_full_cycles,45
rcfl_top,bench_one_port_allocations_per_cycle,1
rcfl_top,bench_one_port_decrements_per_cycle,8
rcfl_top,bench_one_port_hold_allocations_per_cycle,0.999
rcfl_top,bench_one_port_sets_per_cycle,1
rcfl_top,bench_sets_per_cycle,4
rcfl_top,bench_steady_end_ns,6121.1
rcfl_top,bench_steady_start_ns,946.7
rcfl_top,bench_turn_period_port0_cycles,18
rcfl_top,bench_turn_period_port1_cycles,18
rcfl_top,bench_turn_period_port2_cycles,18
rcfl_top,bench_turn_period_port3_cycles,18
rcfl_top,bench_turn_period_port4_cycles,18
rcfl_top,bench_turn_period_port5_cycles,18
rcfl_top,bench_turn_period_port6_cycles,18
rcfl_top,bench_turn_period_port7_cycles,18
rcfl_top,bench_turns_off_deq_ready_low_cycles,1788
rcfl_top,bench_turns_on_again_period_cycles,18
rcfl_top,cell_area_um2,2865.25
rcfl_top,core_area_um2,92027.3
rcfl_top,die_area_um2,93347.5
rcfl_top,excepted_endpoints,216
rcfl_top,exceptions,15
rcfl_top,hold_slack_ns,0.009809
rcfl_top,max_delays_ns,11.176
rcfl_top,period_ns,1.176
rcfl_top,power_less_memories_mw,33.5203
rcfl_top,power_mw,240.471
rcfl_top,setup_slack_ns,0.141096
rcfl_top,synth_cells,14855
rcfl_top,timed_endpoints,17698
rcfl_top,wire_length_um,269360
rcfl_top_final,bench_alloc_latency_max_cycles,5
rcfl_top_final,bench_alloc_latency_min_cycles,5
rcfl_top_final,bench_allocations_per_cycle,4
rcfl_top_final,bench_cycles,18436
rcfl_top_final,bench_decrements_per_cycle,8
rcfl_top_final,bench_deny_latency_max_cycles,5
rcfl_top_final,bench_deny_latency_min_cycles,5
rcfl_top_final,bench_deq_ready_low_cycles,35
rcfl_top_final,bench_deq_ready_low_port0_cycles,35
rcfl_top_final,bench_deq_ready_low_port1_cycles,35
rcfl_top_final,bench_deq_ready_low_port2_cycles,35
rcfl_top_final,bench_deq_ready_low_port3_cycles,35
rcfl_top_final,bench_deq_ready_low_port4_cycles,35
rcfl_top_final,bench_deq_ready_low_port5_cycles,35
rcfl_top_final,bench_deq_ready_low_port6_cycles,35
rcfl_top_final,bench_deq_ready_low_port7_cycles,35
rcfl_top_final,bench_dispatch_stall_cycles,0
rcfl_top_final,bench_fence_full_cycles,54
rcfl_top_final,bench_one_port_allocations_per_cycle,1
rcfl_top_final,bench_one_port_decrements_per_cycle,8
rcfl_top_final,bench_one_port_hold_allocations_per_cycle,0.999
rcfl_top_final,bench_one_port_sets_per_cycle,1
rcfl_top_final,bench_pool_bound_allocations_per_cycle,3.763
rcfl_top_final,bench_pool_bound_denials_per_cycle,0.237
rcfl_top_final,bench_sets_per_cycle,4
rcfl_top_final,bench_steady_end_ns,6121.1
rcfl_top_final,bench_steady_start_ns,946.7
rcfl_top_final,bench_turn_period_port0_cycles,18
rcfl_top_final,bench_turn_period_port1_cycles,18
rcfl_top_final,bench_turn_period_port2_cycles,18
rcfl_top_final,bench_turn_period_port3_cycles,18
rcfl_top_final,bench_turn_period_port4_cycles,18
rcfl_top_final,bench_turn_period_port5_cycles,18
rcfl_top_final,bench_turn_period_port6_cycles,18
rcfl_top_final,bench_turn_period_port7_cycles,18
rcfl_top_final,bench_turns_off_deq_ready_low_cycles,1788
rcfl_top_final,bench_turns_on_again_period_cycles,18
rcfl_top_final,cell_area_um2,3810.21
rcfl_top_final,core_area_um2,92027.3
rcfl_top_final,die_area_um2,93347.5
rcfl_top_final,excepted_endpoints,252
rcfl_top_final,exceptions,15
rcfl_top_final,hold_slack_ns,0.010701
rcfl_top_final,max_delays_ns,11.176
rcfl_top_final,period_ns,1.176
rcfl_top_final,power_less_memories_mw,37.1533
rcfl_top_final,power_mw,244.093
rcfl_top_final,setup_slack_ns,0.070977
rcfl_top_final,synth_cells,20242
rcfl_top_final,timed_endpoints,22394
rcfl_top_final,wire_length_um,318464
