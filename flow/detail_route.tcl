source [file dirname [info script]]/setup.tcl
load_stage $build/5_1_global_route.odb func 1

# the kit's technology file has no antenna rules, so there is nothing for antenna repair to mend
set_routing_layers -signal M2-M7 -clock M6-M7
# a report after every pass (5_route_drc.rpt-N.rpt), so that a slow convergence can be mapped while it runs
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
save_stage 5_route
