source [file dirname [info script]]/setup.tcl
load_stage $build/5_1_1_hold_fast.odb func 1
# slow drivers stepped up, and the incremental route of the changed cells' nets
source $flow_dir/drive.tcl

# slew, setup, then hold, at the slow corner with global-route parasitics. Slew had been repaired only
# with placement estimates, and 13,721 pins were over 80 ps at global route in run final_2. Hold at the
# slow corner had been repaired only in shift mode, where the registers behind clock gates have no clock
# edge in the flow's timer; in functional mode with the test inputs free, their scan paths missed by up
# to 31 ps with global-route parasitics.
#
# As in the fast-corner sessions before and after it, the repair times every net from one fixed set of
# parasitics, and the nets of new and resized cells are routed afterwards: with the incremental global
# route open, setup repair stopped in the first clean run with GRT-0228 (an edge usage of 65534, a count below zero, after
# the repair had undone its own moves). Moves that change the pins of a cell that keeps its master
# (buffer removal, pin swaps, cloning) are left out, since the route could not find those nets.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.15
estimate_parasitics -global_routing -spef_file $build/5_1_global_route_repair.spef
read_spef $build/5_1_global_route_repair.spef
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Slew is repaired with the test inputs free: under the case analysis of functional mode the scan and
# test enable trees are constant and repair leaves them, while sign-off judges their transition (in run
# clean_1, 447 of the 2,813 routed pins over 80 ps at SS were on those trees). The target is 15% under
# the limit, since the repair's new nets have no parasitics in the fixed set and the routed wires come
# out longer than the global routes (1,218 pins over at global route, 2,813 routed, in run clean_1).
set slew_margin 15
free_test_inputs
one_thread { repair_design -slew_margin $slew_margin -verbose }
hold_test_inputs
# the clock drivers are sized again on the global routes: the tree step sized them on placement estimates
# at M6 resistance, and on the fishbone's trial (run fish_t5) 428 clock pins were over 40 ps at global route
source $flow_dir/clock_tree.tcl
size_clock_drivers 3 0
if {$::clock_tree eq "fishbone"} {
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories [$inst getName] }
  }
  balance_memories $memories clk_core 20.0 4 0
}
one_thread { repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose }
free_test_inputs
one_thread { repair_timing -hold -hold_margin 15 -verbose }
hold_test_inputs

reroute_changed $masters

# a second slew round from the global routes of the first round's buffers and of the hold buffers
estimate_parasitics -global_routing -spef_file $build/5_1_global_route_slew.spef
read_spef $build/5_1_global_route_slew.spef
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
free_test_inputs
one_thread { repair_design -slew_margin $slew_margin -verbose }
hold_test_inputs
reroute_changed $masters

# The drivers of the nets still over the target step up in drive, then to the super-low flavour, until the
# timer on the global routes sees the net under the target. repair_design buffers from its own estimate of
# a net's wire, which can lie far under the global route: in run clean_6 an AO21x1 drove 11 fF of routed
# wire to two loads 50 um apart at 146.5 ps after both slew rounds, and a second repair_design on those
# parasitics found the net and left it; an AO21x2 of the super-low flavour gave 67.6 ps.
estimate_parasitics -global_routing -spef_file $build/5_1_global_route_drive.spef
read_spef $build/5_1_global_route_drive.spef
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
free_test_inputs
if {[upsize_slow_drivers [expr {80.0 * (100 - $slew_margin) / 100.0}]] > 0} { reroute_changed $masters }
hold_test_inputs

estimate_parasitics -global_routing
report_stage 5_1_2_repair_slow
save_stage 5_1_2_repair_slow
