source [file dirname [info script]]/setup.tcl

# The session serves twice: after the threshold swaps of the routed database, where it reverts swaps that
# cost hold and adds delay buffers for the hold misses of the routed wires, and with ECO_PASS=route after
# the routed ECO's new route and its threshold swaps, where it reverts those swaps that cost hold and
# reports the hold slack that is left for the delay buffers of flow/eco_fix_hold.tcl.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "swap"}]
if {$pass eq "route"} {
  load_stage $build/5_2_eco_route_slow.odb func 1 FF
  read_spef $build/5_2_eco_after.spef
  set swaps_file $build/5_2_eco_route_swaps.txt
} else {
  load_stage $build/5_2_eco_slow.odb func 1 FF
  read_spef $build/5_2_eco_before.spef
  set swaps_file $build/5_2_eco_swaps.txt
}

# hold at the fast corner after the threshold swaps of the slow-corner session, on the same extracted
# wires (the kit has one set of extraction rules). Every cell that the ECO swapped and that has a pin
# whose hold slack is under 2 ps, with the test inputs free, goes back to the low flavour.
free_test_inputs
set margin 2.0
# the swapped cells by name, matched against every cell, since a name with brackets is no pattern
set listed [dict create]
set f [open $swaps_file]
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

if {$pass eq "route"} {
  set worst [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
  hold_test_inputs
  save_stage 5_2_eco_route_held
  report_stage 5_2_eco_route_fast
  # misses here get delay buffers on the routed wires (flow/eco_fix_hold.tcl)
  puts "eco hold: worst hold slack at FF $worst ps after the routed ECO"
  exit
}

# Hold misses that the swaps did not make, at the fast corner on the routed wires: the routed clock reaches
# the registers later than at global route (route_2: 380.0 ps there, 409.5 ps routed at SS), so paths from
# the inputs into late registers lost what the global-route repair's 10 ps margin left them (route_2: -6.0 ps
# on the north inputs). Delay buffers mend them here with a margin of 8 ps: their own nets have no
# parasitics in this session, and the routed ECO routes the whole block again once they are legal, so
# every wire changes a little (clean_12: 51 endpoints missed by up to 9.6 ps after the detailed route,
# against the global route's 10 ps margin).
set block [ord::get_db_block]
set known [dict create]
foreach inst [$block getInsts] { dict set known [$inst getName] 1 }
set hold_margin 8.0
set tight {}
set f [open $build/5_2_eco_setup_tight.txt]
while {[gets $f name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco hold: net $name of the setup-critical list not found" }
  if {![$net isDoNotTouch]} { lappend tight $net }
}
close $f
foreach net $tight { $net setDoNotTouch 1 }
puts "eco hold: [llength $tight] nets of paths with less than 30 ps of setup slack at SS are dont-touch for the hold repair"
if {[sta::worst_slack_cmd min] * 1e12 < $hold_margin} {
  one_thread { repair_timing -hold -hold_margin $hold_margin -verbose }
}
foreach net $tight { $net setDoNotTouch 0 }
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
