name,figure,value
milo_prf,bench_cycles,1197
milo_prf,bench_reads_per_cycle,8
milo_prf,bench_renames_per_cycle,4
milo_prf,bench_writes_per_cycle,6
milo_prf,cell_area_um2,4225.42
milo_prf,core_area_um2,56929.5
milo_prf,die_area_um2,57405.3
milo_prf,excepted_endpoints,0
milo_prf,exceptions,2
milo_prf,hold_slack_ns,0.015463
milo_prf,period_ns,1.111
milo_prf,power_mw,380.325
milo_prf,setup_slack_ns,0.08295
milo_prf,synth_cells,19791
milo_prf,timed_endpoints,17020
milo_prf,wire_length_um,503828
milo_prf_eco,bench_cycles,1197
milo_prf_eco,bench_reads_per_cycle,8
milo_prf_eco,bench_renames_per_cycle,4
milo_prf_eco,bench_writes_per_cycle,6
milo_prf_eco,cell_area_um2,4225.42
milo_prf_eco,core_area_um2,56929.5
milo_prf_eco,die_area_um2,57405.3
milo_prf_eco,excepted_endpoints,0
milo_prf_eco,exceptions,2
milo_prf_eco,hold_slack_ns,0.015463
milo_prf_eco,period_ns,1.111
milo_prf_eco,power_mw,380.325
milo_prf_eco,setup_slack_ns,0.08295
milo_prf_eco,synth_cells,19791
milo_prf_eco,timed_endpoints,17024
milo_prf_eco,wire_length_um,503839
prf_part,bench_cycles,1197
prf_part,bench_reads_per_cycle,8
prf_part,bench_renames_per_cycle,4
prf_part,bench_writes_per_cycle,6
prf_part,cell_area_um2,1918.07
prf_part,core_area_um2,9661.47
prf_part,die_area_um2,9854.04
prf_part,excepted_endpoints,0
prf_part,exceptions,2
prf_part,hold_slack_ns,0.011039
prf_part,period_ns,1.111
prf_part,power_mw,88.1659
prf_part,setup_slack_ns,0.086147
prf_part,synth_cells,9354
prf_part,timed_endpoints,12584
prf_part,wire_length_um,193009
prf_part_eco,bench_cycles,1197
prf_part_eco,bench_reads_per_cycle,8
prf_part_eco,bench_renames_per_cycle,4
prf_part_eco,bench_writes_per_cycle,6
prf_part_eco,cell_area_um2,1918.07
prf_part_eco,core_area_um2,9661.47
prf_part_eco,die_area_um2,9854.04
prf_part_eco,excepted_endpoints,0
prf_part_eco,exceptions,2
prf_part_eco,hold_slack_ns,0.011039
prf_part_eco,period_ns,1.111
prf_part_eco,power_mw,88.1663
prf_part_eco,setup_slack_ns,0.086147
prf_part_eco,synth_cells,9354
prf_part_eco,timed_endpoints,12588
prf_part_eco,wire_length_um,193042
