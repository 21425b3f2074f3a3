name,figure,value
lap,bench_launches_per_cycle,2
lap,bench_lookups_per_cycle,4
lap,bench_rename_to_launch_cycles,7
lap,bench_validations_per_cycle,3
lap,cell_area_um2,12724.6
lap,core_area_um2,31539.5
lap,die_area_um2,33510.2
lap,die_aspect,1.6
lap,excepted_endpoints,0
lap,exceptions,1
lap,hold_slack_ns,0.010258
lap,period_ns,1.25
lap,power_mw,32.9563
lap,setup_slack_ns,0.058492
lap,synth_cells,73478
lap,timed_endpoints,57253
lap,wire_length_um,776116
lap_900,bench_launches_per_cycle,2
lap_900,bench_lookups_per_cycle,4
lap_900,bench_rename_to_launch_cycles,7
lap_900,bench_validations_per_cycle,3
lap_900,cell_area_um2,12747.6
lap_900,core_area_um2,31539.5
lap_900,die_area_um2,33510.2
lap_900,die_aspect,1.6
lap_900,excepted_endpoints,0
lap_900,exceptions,1
lap_900,hold_slack_ns,0.009441
lap_900,period_ns,1.111
lap_900,power_mw,36.9989
lap_900,setup_slack_ns,0.071202
lap_900,synth_cells,74732
lap_900,timed_endpoints,57273
lap_900,wire_length_um,753292
lap_eco1,bench_launches_per_cycle,2
lap_eco1,bench_lookups_per_cycle,4
lap_eco1,bench_rename_to_launch_cycles,7
lap_eco1,bench_validations_per_cycle,3
lap_eco1,cell_area_um2,12732.7
lap_eco1,core_area_um2,31539.5
lap_eco1,die_area_um2,33510.2
lap_eco1,die_aspect,1.6
lap_eco1,excepted_endpoints,0
lap_eco1,exceptions,1
lap_eco1,hold_slack_ns,0.010258
lap_eco1,period_ns,1.25
lap_eco1,power_mw,32.9627
lap_eco1,setup_slack_ns,0.058494
lap_eco1,synth_cells,73901
lap_eco1,timed_endpoints,57273
lap_eco1,wire_length_um,778009
lap_eco2,bench_launches_per_cycle,2
lap_eco2,bench_lookups_per_cycle,4
lap_eco2,bench_rename_to_launch_cycles,7
lap_eco2,bench_validations_per_cycle,3
lap_eco2,cell_area_um2,12738.1
lap_eco2,core_area_um2,31539.5
lap_eco2,die_area_um2,33510.2
lap_eco2,die_aspect,1.6
lap_eco2,excepted_endpoints,0
lap_eco2,exceptions,1
lap_eco2,hold_slack_ns,0.010258
lap_eco2,period_ns,1.25
lap_eco2,power_mw,32.9631
lap_eco2,setup_slack_ns,0.058486
lap_eco2,synth_cells,74199
lap_eco2,timed_endpoints,57273
lap_eco2,wire_length_um,778761
lap_rev4,bench_aligned_chain_right_launches,10
lap_rev4,bench_chase_kill_flushes,0
lap_rev4,bench_context_flag_kill_late_launches,300
lap_rev4,bench_dense_reseed_launches,320
lap_rev4,bench_inflight_reseed_late_launches,300
lap_rev4,bench_launches_per_cycle,2
lap_rev4,bench_lookups_per_cycle,4
lap_rev4,bench_rename_to_launch_cycles,7
lap_rev4,bench_result_order_unpredicted,0
lap_rev4,bench_stride_zero_chain_launches,6
lap_rev4,bench_validations_per_cycle,3
lap_rev4,cell_area_um2,13203.6
lap_rev4,core_area_um2,31539.5
lap_rev4,die_area_um2,33510.2
lap_rev4,die_aspect,1.6
lap_rev4,excepted_endpoints,0
lap_rev4,exceptions,1
lap_rev4,hold_slack_ns,0.009281
lap_rev4,period_ns,1.25
lap_rev4,power_mw,33.2442
lap_rev4,setup_slack_ns,0.029494
lap_rev4,synth_cells,73618
lap_rev4,timed_endpoints,57673
lap_rev4,wire_length_um,823158
lap_rev5,bench_aligned_chain_right_launches,10
lap_rev5,bench_anchor_match_victim_launches,0
lap_rev5,bench_chase_entries_flushes,0
lap_rev5,bench_chase_kill_flushes,0
lap_rev5,bench_context_flag_kill_late_launches,300
lap_rev5,bench_context_held_redirect_late_launches,300
lap_rev5,bench_dense_reseed_launches,320
lap_rev5,bench_inflight_reseed_late_launches,300
lap_rev5,bench_launches_per_cycle,2
lap_rev5,bench_lookups_per_cycle,4
lap_rev5,bench_outer_walk_most_unpredicted,4
lap_rev5,bench_rename_to_launch_cycles,7
lap_rev5,bench_repeated_reorder_unpredicted,0
lap_rev5,bench_result_order_unpredicted,0
lap_rev5,bench_stride_zero_chain_launches,6
lap_rev5,bench_validations_per_cycle,3
lap_rev5,cell_area_um2,13512.5
lap_rev5,core_area_um2,31539.5
lap_rev5,die_area_um2,33510.2
lap_rev5,die_aspect,1.6
lap_rev5,excepted_endpoints,0
lap_rev5,exceptions,1
lap_rev5,hold_slack_ns,0.010439
lap_rev5,period_ns,1.25
lap_rev5,power_mw,33.1297
lap_rev5,setup_slack_ns,0.050732
lap_rev5,synth_cells,78887
lap_rev5,timed_endpoints,59433
lap_rev5,wire_length_um,807197
lap_rev6,bench_aligned_chain_right_launches,10
lap_rev6,bench_anchor_match_victim_launches,0
lap_rev6,bench_block_reorder_unpredicted,0
lap_rev6,bench_chase_entries_flushes,0
lap_rev6,bench_chase_kill_flushes,0
lap_rev6,bench_context_flag_kill_late_launches,300
lap_rev6,bench_context_held_redirect_late_launches,300
lap_rev6,bench_dense_reseed_launches,320
lap_rev6,bench_early_result_redirect_first_launch_cycles,7
lap_rev6,bench_first_pair_swapped_first_launch,7
lap_rev6,bench_grouped_redirects_first_launch_cycles,1
lap_rev6,bench_inflight_reseed_late_launches,300
lap_rev6,bench_launches_per_cycle,2
lap_rev6,bench_lookups_per_cycle,4
lap_rev6,bench_odd_walk_launches,6
lap_rev6,bench_outer_walk_most_unpredicted,4
lap_rev6,bench_rename_to_launch_cycles,7
lap_rev6,bench_reordered_walk_most_unpredicted,6
lap_rev6,bench_repeated_reorder_unpredicted,0
lap_rev6,bench_result_order_unpredicted,0
lap_rev6,bench_stride_zero_chain_launches,6
lap_rev6,bench_validations_per_cycle,3
lap_rev6,cell_area_um2,14356.8
lap_rev6,core_area_um2,31539.5
lap_rev6,die_area_um2,33510.2
lap_rev6,die_aspect,1.6
lap_rev6,excepted_endpoints,0
lap_rev6,exceptions,1
lap_rev6,hold_slack_ns,0.010989
lap_rev6,period_ns,1.25
lap_rev6,power_mw,33.8843
lap_rev6,setup_slack_ns,0.050205
lap_rev6,synth_cells,81422
lap_rev6,timed_endpoints,63146
lap_rev6,wire_length_um,861465
