source [file dirname [info script]]/setup.tcl
# The session runs twice: ahead of the slow-corner repair with a margin of 15 ps, and after it with a
# margin of 10 ps. In a trial on run clean_1's database the slow-corner slew repair's resized cells took
# the fast-corner hold slack at global route from +14.5 to +2.8 ps; with the fast-corner session only
# after the slow-corner repair, its 2,362 buffers took setup at SS from -12.2 to -40.4 ps.
set hold_in $::env(HOLD_IN)
set hold_out $::env(HOLD_OUT)
set hold_margin $::env(HOLD_MARGIN)
load_stage $build/$hold_in.odb func 1 FF

# hold at the fast corner with global-route parasitics and the test inputs free. The repair at the clock
# tree reads placement estimates, and routed hold there missed by up to 25 ps in run final_2, mostly on
# scan paths between leaves. The estimate is written out and read back, so that the repair times every
# net from one fixed set of parasitics and no net is rerouted during it: with the incremental global
# route open, hold repair stopped with GRT-0183 (heap underflow in its maze router) after 1,280 buffers.
# The nets of the new and moved cells are routed once the cells are legal.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.15
estimate_parasitics -global_routing -spef_file $build/$hold_out.spef
read_spef $build/$hold_out.spef
set block [ord::get_db_block]
set known [dict create]
foreach inst [$block getInsts] { dict set known [$inst getName] 1 }
free_test_inputs
one_thread { repair_timing -hold -hold_margin $hold_margin -verbose }
hold_test_inputs

# the incremental route reroutes only the nets that change while it is open, so each new buffer's pins
# are connected again there; with the buffers left out, the next session found its global routes
# missing the buffers' pins (EST-0026) and stopped in repair_design (RSZ-0074)
global_route -start_incremental
set touched 0
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    $iterm disconnect
    $iterm connect $net
    incr touched
  }
}
puts "hold buffer pins connected again: $touched"
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
report_stage $hold_out
save_stage $hold_out
