source [file dirname [info script]]/setup.tcl
load_stage $build/4_cts.odb func 1

# signals on M2 to M7, the clock from M4; M8 and M9 belong to the top
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# setup repair on global routes; hold was repaired at the fast corner after the tree
global_route -start_incremental
one_thread { repair_timing -setup -repair_tns 30 -verbose }
join_regions
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_global_route

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
save_stage 5_route
