name,figure,value
lap,bench_launches_per_cycle,2
lap,bench_lookups_per_cycle,4
lap,bench_rename_to_launch_cycles,7
lap,bench_validations_per_cycle,3
lap,cell_area_um2,12569.8
lap,core_area_um2,31539.5
lap,die_area_um2,33510.2
lap,excepted_endpoints,0
lap,exceptions,1
lap,hold_slack_ns,0.010792
lap,period_ns,1.25
lap,power_mw,67.524
lap,setup_slack_ns,0.059467
lap,synth_cells,71789
lap,timed_endpoints,56625
lap,wire_length_um,749371
