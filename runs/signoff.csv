name,figure,value
prf_part,bench_cycles,1197
prf_part,bench_reads_per_cycle,8
prf_part,bench_renames_per_cycle,4
prf_part,bench_writes_per_cycle,6
prf_part,cell_area_um2,1785.67
prf_part,core_area_um2,11258.1
prf_part,die_area_um2,11464.4
prf_part,excepted_endpoints,0
prf_part,exceptions,2
prf_part,hold_slack_ns,0.004961
prf_part,period_ns,1.111
prf_part,power_mw,87.8773
prf_part,setup_slack_ns,0.033779
prf_part,synth_cells,9354
prf_part,timed_endpoints,12584
prf_part,wire_length_um,207745
