name,figure,value
duxbury_pbc,bench_envelope32_cycles_per_triangle,1
duxbury_pbc,bench_restart_cycles_per_triangle,2.9917
duxbury_pbc,bench_row_strip_cycles_per_triangle,1.4234
duxbury_pbc,bench_strip_conflict_extra_cycles,0.9896
duxbury_pbc,bench_strip_cycles_per_triangle,1
duxbury_pbc,bench_strip_restart_extra_cycles,1.9506
duxbury_pbc,bench_strip_reuse_stall_cycles,0
duxbury_pbc,bench_walk_cycles_1x32,41.85
duxbury_pbc,bench_walk_cycles_2x16,41.85
duxbury_pbc,bench_walk_cycles_32x1,41.85
duxbury_pbc,cell_area_um2,18616.7
duxbury_pbc,core_area_um2,34874.8
duxbury_pbc,die_area_um2,35960.2
duxbury_pbc,excepted_endpoints,8
duxbury_pbc,exceptions,6
duxbury_pbc,hold_slack_ns,2.5e-05
duxbury_pbc,max_delays_ns,1.25
duxbury_pbc,period_ns,1.25
duxbury_pbc,power_mw,98.6003
duxbury_pbc,setup_slack_ns,0.011277
duxbury_pbc,synth_cells,105065
duxbury_pbc,timed_endpoints,84308
duxbury_pbc,wire_length_um,1.03635e+06
