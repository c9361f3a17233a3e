source [file dirname [info script]]/setup.tcl
load_stage $build/5_2_eco_route_gr.odb func 1 SS
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.15
set block [ord::get_db_block]
source $flow_dir/drive.tcl

# The new global route takes some nets round the congested gcells, and nothing in the ECO had seen those
# detours: on clean_12's database 156 pins came out over 80 ps at SS after the detailed route, such as an
# INVx1 driving 11 um to its load over 13.3 fF of wire that went 30 um south and back (3.0 fF in the first
# route). The repair of the global-route stage (flow/route_repair.tcl) runs again on the new routes:
# repair_design buffers and sizes, then the drivers of nets still over 68 ps step up in drive, with the
# test inputs free and 15% under the limit, and the nets of the changed cells are routed again
# incrementally after each round.
proc count_slew {limit} {
  set_max_transition $limit [current_design]
  set report [with_output_to_variable text { report_check_types -max_slew -violators }]
  set_max_transition 76 [current_design]
  return [regexp -all {VIOLATED} $text]
}
# as in the global-route stage, the repair times every net from one fixed set of parasitics, and the
# drivers step up in a round of their own on new parasitics: with the drivers stepped up first on the same
# set, repair_design stopped with EST-0104 (inconsistent parasitics state)
estimate_parasitics -global_routing -spef_file $build/5_2_eco_route_gr.spef
read_spef $build/5_2_eco_route_gr.spef
free_test_inputs
puts "eco route: on the new global routes [count_slew 80] pins over 80 ps and [count_slew 68] over 68 ps at SS, setup wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
one_thread { repair_design -slew_margin 15 -verbose }
hold_test_inputs
reroute_changed $masters

estimate_parasitics -global_routing -spef_file $build/5_2_eco_route_gr_drive.spef
read_spef $build/5_2_eco_route_gr_drive.spef
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
free_test_inputs
if {[upsize_slow_drivers 68.0] > 0} { reroute_changed $masters }
hold_test_inputs

estimate_parasitics -global_routing
free_test_inputs
puts "eco route: after the repair [count_slew 80] pins over 80 ps and [count_slew 68] over 68 ps at SS on the global routes, setup wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
hold_test_inputs
save_stage 5_2_eco_route_pre
