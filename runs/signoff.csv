name,figure,value
duxbury_pbc,bench_restart_cycles_per_triangle,2.9917
duxbury_pbc,bench_row_strip_cycles_per_triangle,1.4641
duxbury_pbc,bench_strip_cycles_per_triangle,1
duxbury_pbc,bench_walk_cycles_1x32,42.85
duxbury_pbc,bench_walk_cycles_2x16,42.85
duxbury_pbc,bench_walk_cycles_32x1,42.85
duxbury_pbc,cell_area_um2,17223.2
duxbury_pbc,core_area_um2,34874.8
duxbury_pbc,die_area_um2,35960.2
duxbury_pbc,excepted_endpoints,8
duxbury_pbc,exceptions,6
duxbury_pbc,hold_slack_ns,0.003929
duxbury_pbc,max_delays_ns,1.25
duxbury_pbc,period_ns,1.25
duxbury_pbc,power_mw,95.1846
duxbury_pbc,setup_slack_ns,0.00586
duxbury_pbc,synth_cells,100225
duxbury_pbc,timed_endpoints,77860
duxbury_pbc,wire_length_um,975159
