source [file dirname [info script]]/setup.tcl
load_stage $build/5_1_1_hold_fast.odb func 1

# slew, setup, then hold, at the slow corner with global-route parasitics; the nets of new, moved and
# resized cells are routed again by the incremental global route. Slew had been repaired only with
# placement estimates, and 13,721 pins were over 80 ps at global route in run final_2. Run in a session of its own: in the session of the
# full global route, whose congestion data marks every net through an overflowed tile for rerouting,
# the repair made no move in seven minutes; from the saved routes it mended -110.6 ps in 64 moves and
# under three minutes. Hold at the slow corner had been repaired only in shift mode, where the registers
# behind clock gates have no clock edge in the flow's timer; in functional mode with the test inputs
# free, their scan paths missed by up to 31 ps with global-route parasitics.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
estimate_parasitics -global_routing
global_route -start_incremental
one_thread { repair_design -verbose }
one_thread { repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose }
free_test_inputs
one_thread { repair_timing -hold -hold_margin 15 -verbose }
hold_test_inputs
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route
