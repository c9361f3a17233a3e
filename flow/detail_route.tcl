source [file dirname [info script]]/setup.tcl
load_stage $build/5_1_global_route.odb func 1

# the kit's technology file has no antenna rules, so there is nothing for antenna repair to mend
set_routing_layers -signal M2-M7 -clock M6-M7
# Five passes (0 to 4). This route serves the routed ECO's extraction alone: the ECO removes every wire and
# routes the whole block again after its repairs (flow/eco_route.tcl), and the violations left here send it
# to that route in any case. After five passes the wires are in place apart from local shorts and spacing
# (hold_trial_1: 1,145 violations), so the extracted timing that the ECO repairs stands for the routed block.
# A report after every pass (5_route_drc.rpt-N.rpt), so that a slow convergence can be mapped while it runs.
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 4 -verbose 1
save_stage 5_route
