source [file dirname [info script]]/setup.tcl

# the session serves twice: after the threshold swaps (it reverts swaps that cost hold), and with
# ECO_PASS=route after the routed ECO, where it checks hold at the fast corner on the new parasitics
# against the slack that the swaps left
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "swap"}]
if {$pass eq "route"} {
  if {![file exists $build/5_2_eco_route.odb]} {
    file copy -force $build/5_2_eco_swapped.odb $build/5_2_eco.odb
    puts "eco hold: the routed ECO changed nothing, the database of the swaps stands"
    exit
  }
  load_stage $build/5_2_eco_route.odb func 1 FF
  read_spef $build/5_2_eco_after.spef
  set f [open $build/5_2_eco_hold_slack.txt]
  set before [string trim [read $f]]
  close $f
  free_test_inputs
  set after [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
  hold_test_inputs
  puts "eco hold: worst hold slack at FF $after ps after the routed ECO, $before ps before it"
  # the slack before counts no wire on the nets of the hold buffers; a loss stops the run only where it
  # leaves hold unmet
  if {$after < $before && $after < 0} { error "eco hold: the routed ECO took hold at FF from $before to $after ps" }
  save_stage 5_2_eco
  report_stage 5_2_eco_route_fast
  exit
}
load_stage $build/5_2_eco_slow.odb func 1 FF

# hold at the fast corner after the threshold swaps of the slow-corner session, on the same extracted
# wires (the kit has one set of extraction rules). Every cell that the ECO swapped and that has a pin
# whose hold slack is under 2 ps, with the test inputs free, goes back to the low flavour.
read_spef $build/5_2_eco_before.spef
free_test_inputs
set margin 2.0
# the swapped cells by name, matched against every cell, since a name with brackets is no pattern
set listed [dict create]
set f [open $build/5_2_eco_swaps.txt]
while {[gets $f name] >= 0} { dict set listed $name 1 }
close $f
set swapped {}
foreach inst [get_cells -hierarchical *] {
  if {[dict exists $listed [get_full_name $inst]]} { lappend swapped $inst }
}
if {[llength $swapped] != [dict size $listed]} { error "eco hold: [dict size $listed] cells listed, [llength $swapped] found" }
set reverted 0
for {set round 1} {$round <= 5} {incr round} {
  set back {}
  foreach inst $swapped {
    if {![string match *_ASAP7_75t_SL [get_name [get_lib_cells -of_objects $inst]]]} continue
    foreach pin [get_pins -of_objects $inst] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $margin} {
        lappend back $inst
        break
      }
    }
  }
  puts "eco hold round $round: [llength $back] swapped cells with hold slack under $margin ps, worst [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  if {[llength $back] == 0} break
  foreach inst $back {
    replace_cell $inst [get_lib_cells */[regsub {_SL$} [get_name [get_lib_cells -of_objects $inst]] _L]]
    incr reverted
  }
}
puts "eco hold: $reverted cells back to the low threshold"

# Hold misses that the swaps did not make, at the fast corner on the routed wires: the routed clock reaches
# the registers later than at global route (route_2: 380.0 ps there, 409.5 ps routed at SS), so paths from
# the inputs into late registers lost what the global-route repair's 10 ps margin left them (route_2: -6.0 ps
# on the north inputs). Delay buffers mend them here with a margin of 4 ps for the wire of their own nets,
# which has no parasitics in this session; the routed ECO legalizes them and routes the nets they change.
set block [ord::get_db_block]
set known [dict create]
foreach inst [$block getInsts] { dict set known [$inst getName] 1 }
set hold_margin 4.0
if {[sta::worst_slack_cmd min] * 1e12 < $hold_margin} {
  one_thread { repair_timing -hold -hold_margin $hold_margin -verbose }
}
set f [open $build/5_2_eco_hold_cells.txt w]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} continue
  puts $f [$inst getName]
  incr added
}
close $f
puts "eco hold: $added delay buffers for hold on the routed wires, worst [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# the worst hold slack that the swaps leave, for the check after the routed ECO
set f [open $build/5_2_eco_hold_slack.txt w]
puts $f [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $f
hold_test_inputs

save_stage 5_2_eco_swapped
report_stage 5_2_eco_fast
