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
