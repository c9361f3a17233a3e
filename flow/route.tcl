source [file dirname [info script]]/setup.tcl
load_stage $build/4_3_setup.odb func 1

# no clock net takes the wide rule in this pass: with it on every net above the leaves, on the 371
# branching nets or on the 52 that span more than 40 um, global routing ended each series of rounds
# with overflow left, dropped the rule from one congested clock net and began another series

# signals on M2 to M7; the clock nets above the leaves (the layer range of -clock applies to those only)
# on M6 and M7, as the physical plan asks for at least 90% of non-leaf clock wire there; M8 and M9
# belong to the top
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
# the overflow left after 20 rounds goes to the detailed router: in the first full pass 30 rounds did not
# clear the last segments, and a second series of 30 began with the wide rule dropped from clock nets
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_0_global_route
save_stage 5_1_0_global_route
