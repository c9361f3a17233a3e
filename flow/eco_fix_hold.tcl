source [file dirname [info script]]/setup.tcl
source $flow_dir/eco_guides.tcl
source $flow_dir/hold_buffers.tcl

# Hold at FF on the final wires, with the test inputs free. Delay buffers go on the failing paths, off
# the setup-critical nets, placed without moving any other cell and routed by themselves. The repair
# times the new nets without their wires (a repair to +4.1 ps came out at -1.6 ps once routed, in a
# trial on the small block of tests/hold_fix), so each round is extracted and checked again, three in
# all. A round whose detailed route fails is dropped (FIX_STOP=1), keeping the database it started from.
set round [expr {[info exists ::env(FIX_ROUND)] ? $::env(FIX_ROUND) : 1}]
set stop [expr {[info exists ::env(FIX_STOP)] && $::env(FIX_STOP)}]
if {$round == 1} {
  load_stage $build/5_2_eco_route_held.odb func 1 FF
  read_spef $build/5_2_eco_after.spef
} else {
  load_stage $build/5_2_eco_fix_routed.odb func 1 FF
  read_spef $build/5_2_eco_fix.spef
}
file delete -force $build/5_2_eco_fix_pre.odb $build/5_2_eco_fix_pins.txt

free_test_inputs
set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
set misses [llength [hold_endpoints 0]]
puts [format "eco fix hold round %d: worst hold slack at FF %.1f ps, %d endpoints under 0 ps" $round $worst $misses]
if {$worst >= 0 || $round > 3 || $stop} {
  hold_test_inputs
  save_stage 5_2_eco
  report_stage 5_2_eco_fast
  if {$stop} {
    puts [format "eco fix hold: HOLD UNMET at FF, worst %.1f ps: the detailed route of round %d's delay buffers failed and the round was dropped" $worst $round]
  } elseif {$worst < 0} {
    puts [format "eco fix hold: HOLD UNMET at FF after three rounds, worst %.1f ps" $worst]
  } else {
    puts [format "eco fix hold: worst hold slack at FF %.1f ps" $worst]
  }
  exit
}

set block [ord::get_db_block]
set tight {}
set f [open $build/5_2_eco_route_setup_tight.txt]
while {[gets $f name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco fix hold: net $name of the setup-critical list not found" }
  lappend tight $net
}
close $f
one_thread { set added [add_hold_buffers 4.0 $tight BUFx2_ASAP7_75t_L] }
puts [format "eco fix hold round %d: %d delay buffers, worst %.1f ps before their routes" $round [llength $added] [expr {[sta::worst_slack_cmd min] * 1e12}]]
hold_test_inputs
if {[llength $added] == 0} { error "eco fix hold: hold misses at FF and no delay buffer added" }

set reroute [reroute_new_cells $added]
set f [open $build/5_2_eco_fix_nets.txt w]
dict for {name net} $reroute { puts $f $name }
close $f
save_stage 5_2_eco_fix_pre
