source [file dirname [info script]]/setup.tcl
load_stage $build/5_2_eco_swapped.odb func 1 SS
read_spef $build/5_2_eco_before.spef
# pins over 76 ps are mended, 4 ps under the data transition limit, as in flow/eco.tcl
set_max_transition 76 [current_design]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.15
file delete -force $build/5_2_eco_route.odb $build/5_2_eco_route_gr.odb $build/5_2_eco_route_pre.odb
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
# Violations that the detailed route left (its last report) send the block to the new route as well.
set drc_nets [dict create]
set drc_count 0
set f [open $build/reports/5_route_drc.rpt]
while {[gets $f line] >= 0} {
  if {[string match "violation type:*" $line]} { incr drc_count }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  # split on blanks, not as a Tcl list: the report escapes brackets in net names as the database does
  # (net:vertex_read_data\[85\]), and a list read drops the backslashes
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco route: net $name of the route's violations not found" }
    if {[$net getSigType] in {SIGNAL CLOCK}} { dict set drc_nets $name $net }
  }
}
close $f
puts "eco route: $drc_count routing violations left by the detailed route, [dict size $drc_nets] signal nets in them"

# the delay buffers of the fast-corner session, placed where the repair put them and not yet routed
set hold_cells [dict create]
set f [open $build/5_2_eco_hold_cells.txt]
while {[gets $f name] >= 0} {
  if {[$block findInst $name] eq "NULL"} { error "eco route: hold buffer $name not found" }
  dict set hold_cells $name 1
}
close $f
set wns [sta::worst_slack_cmd max]
puts "eco route: [llength $pins] pins over their slew limit on [dict size $targets] nets, setup wns [format %.1f [expr {$wns * 1e12}]] ps, [dict size $hold_cells] hold buffers to place and route"
if {[dict size $targets] == 0 && $wns >= 0 && [dict size $hold_cells] == 0 && [dict size $drc_nets] == 0} {
  save_stage 5_2_eco_route
  puts "eco route: nothing to mend, the database stays as routed"
  exit
}

set masters [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $hold_cells [$inst getName]]} continue
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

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
upsize_slow_drivers 72.0
hold_test_inputs

# moves that change the pins of a cell that keeps its master are left out, as in the global-route repair
if {[sta::worst_slack_cmd max] < 0} {
  one_thread { repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose }
}

# A change of threshold flavour alone keeps the footprint and the pin shapes, so such a cell keeps its place
# and its wires. On route_2's database such swaps of the drive step were first counted as changed cells
# (122 in all, 318 nets rerouted), and the detailed router stopped three times on pins of untouched scan
# flops without an access point (DRT-1231).
proc footprint {master} { regsub {_ASAP7_75t_(L|SL|R)$} $master {} }
set changed [dict create]
set flavour 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq $master} continue
  if {[dict exists $masters $name] && [footprint [dict get $masters $name]] eq [footprint $master]} {
    incr flavour
    continue
  }
  dict set changed $name $inst
}
puts "eco route: $flavour cells changed threshold flavour only and keep their wires"
if {[dict size $changed] == 0 && [dict size $drc_nets] == 0} {
  if {$flavour > 0} {
    save_stage 5_2_eco_route
    puts "eco route: threshold swaps only, nothing to reroute"
    exit
  }
  save_stage 5_2_eco_route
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


# The whole block is routed again from a new global route, in the settings of the first one
# (flow/route.tcl), with every cell as the repairs left it. The incremental route of the changed nets
# alone, with guides over their pins' gcells where the global route gave none (flow/eco_incremental,
# last run in run clean_12 at commit 82d593a), did not converge: its detailed route stood at 74
# violations in clean_12 and at 38 in a trial with a full global route, M2 shorts and line-end spacing
# inside those boxes against wires of nets that had no guides to be moved in. A full route converged on
# every placement so far (clean_12: no violation after 15 passes in about an hour at 14 threads). The
# wires change a little everywhere, so the extraction after it is timed again: threshold swaps for setup
# and slew at SS and the swaps' hold check at FF, which keep every wire.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
  $net clearGuides
}
puts "eco route: $removed routed wires removed, the block is routed again"
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.15
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt -verbose

# the repair of the new global routes runs in a session of its own (flow/eco_route_repair.tcl), as the
# global-route stage's does: in this session repair_design stopped with EST-0104 (inconsistent parasitics
# state) after the extracted parasitics read above
save_stage 5_2_eco_route_gr
puts "eco route: [dict size $changed] cells changed, global route done"
