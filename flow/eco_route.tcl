source [file dirname [info script]]/setup.tcl
load_stage $build/5_2_eco_swapped.odb func 1 SS
read_spef $build/5_2_eco_before.spef
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
file delete -force $build/5_2_eco_route.odb
report_stage 5_2_eco_route_before

# what the threshold swaps left: the pins over their transition limit at SS, with the test inputs free as
# in the swap session, and the setup misses
proc slew_violators {} {
  set report [with_output_to_variable text { report_check_types -max_slew -violators }]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin]} { error "eco route: unparsed slew line: $line" }
    lappend pins $pin
  }
  return $pins
}
free_test_inputs
set pins [slew_violators]
hold_test_inputs
set block [ord::get_db_block]
set targets [dict create]
foreach name $pins {
  set pin [get_pins -quiet $name]
  # an output port: its net has the port's name
  set term [expr {$pin ne "" ? [sta::sta_to_db_pin $pin] : [$block findBTerm [string map {\\ {}} $name]]}]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco route: no net found for $name" }
  dict set targets [[$term getNet] getName] 1
}
set wns [sta::worst_slack_cmd max]
puts "eco route: [llength $pins] pins over their slew limit on [dict size $targets] nets, setup wns [format %.1f [expr {$wns * 1e12}]] ps"
if {[dict size $targets] == 0 && $wns >= 0} {
  puts "eco route: nothing to mend, the database stays as routed"
  exit
}

set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Slew is repaired on the failing nets alone: every other net is dont-touch for the repair. The target is
# 10% under the limit, since the nets of new buffers have no parasitics in the extracted set. Nets that
# were dont-touch before keep the flag.
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [dict exists $targets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
free_test_inputs
one_thread { repair_design -slew_margin 10 -verbose }
foreach net $held { $net setDoNotTouch 0 }
# repair_design left the weakest drivers as they were (clean_6: an AO21x1 at 141.2 ps on 13 fF of routed
# wire); they step up in drive until the extracted wire is under the target
source $flow_dir/drive.tcl
upsize_slow_drivers 76.0
hold_test_inputs

# moves that change the pins of a cell that keeps its master are left out, as in the global-route repair
if {[sta::worst_slack_cmd max] < 0} {
  one_thread { repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose }
}

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  dict set changed $name $inst
}
if {[dict size $changed] == 0} {
  puts "eco route: the repair changed no cell, nothing to reroute"
  exit
}
puts "eco route: [dict size $changed] cells new or resized"

# only the new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Pin access runs again here and the detailed route uses its result. A new neighbour can change the access
# points of a cell that kept its place, and the router, finding the routed wire of such a pin outside the
# new access, stopped with DRT-1231 on an untouched pin in the first trial. The nets of pins whose
# preferred access moved are rerouted with those of the changed cells.
proc preferred_access {iterm} {
  set points {}
  foreach ap [$iterm getPrefAccessPoints] { lappend points [[$ap getLayer] getName] {*}[$ap getPoint] }
  return $points
}
set access_before [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
    dict set access_before [$inst getName]/[[$iterm getMTerm] getName] [preferred_access $iterm]
  }
}
pin_access
set moved_access {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $access_before $name] && [dict get $access_before $name] ne [preferred_access $iterm]} { lappend moved_access $iterm }
  }
}
puts "eco route: [llength $moved_access] pins of unchanged cells with a new preferred access point"

# the nets to reroute are connected again with the incremental global route open, which marks them for it
global_route -start_incremental
set reroute [dict create]
proc mark_reroute {iterm} {
  upvar reroute reroute
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} return
  dict set reroute [$net getName] $net
  $iterm disconnect
  $iterm connect $net
}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] { mark_reroute $iterm }
}
foreach iterm $moved_access { mark_reroute $iterm }
set destroyed 0
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco route: [dict size $reroute] nets to reroute, $destroyed routed wires removed"
global_route -end_incremental -allow_congestion

# The guides of the other nets go, so that track assignment and the first pass of the detailed router see
# the rerouted nets alone; every other net keeps its wires, which the router reads as routed.
foreach net [$block getNets] {
  if {![dict exists $reroute [$net getName]]} { $net clearGuides }
}
detailed_route -no_pin_access -output_drc $build/reports/5_2_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
save_stage 5_2_eco_route
if {$violations > 0} { error "eco route: $violations routing violations left, see $build/reports/5_2_eco_route_drc.rpt" }
puts "eco route: [dict size $changed] cells and [dict size $reroute] nets changed, routed with no violation"
