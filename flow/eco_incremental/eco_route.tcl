# The incremental routed ECO, part of the flow up to commit 82d593a and not run by the flow or CI since
# (physical plan, section Routing): its detailed route did not converge on run clean_12. The guide check below
# is exercised by tests/eco_guides (make eco-guides-test). To run the stage, check out that commit.
source [file dirname [info script]]/setup.tcl
load_stage $build/5_2_eco_swapped.odb func 1 SS
read_spef $build/5_2_eco_before.spef
# pins over 76 ps are mended, 4 ps under the data transition limit, as in flow/eco.tcl
set_max_transition 76 [current_design]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.15
file delete -force $build/5_2_eco_route.odb $build/5_2_eco_route_pre.odb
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
# The nets in violations that the detailed route left (its last report) are rerouted as well.
set drc_nets [dict create]
set drc_count 0
set f [open $build/reports/5_route_drc.rpt]
while {[gets $f line] >= 0} {
  if {[string match "violation type:*" $line]} { incr drc_count }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source $sources {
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

# A pin of an unchanged cell whose routed net has no preferred access point after pin access is rerouted
# as well (it cannot keep a wire that ends on no access point). Memories have no preferred access points
# and are left out.
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$iterm getPrefAccessPoints]] == 0} { lappend moved_access $iterm }
  }
}

# the nets to reroute are connected again with the incremental global route open, which marks them for it;
# their routed wires are removed. The route is opened here, after the repairs: opened before them (commit
# 4f30e0a), it left the database of run clean_10's routed ECO with wires on the 138 rerouted nets alone,
# every other wire gone (the ECO's hold check at FF stopped it at -11.1 ps on the parasitics of those 138
# nets); on a small routed block the same order kept every wire, so the cause is not known.
global_route -start_incremental
set reroute [dict create]
set iterms $moved_access
dict for {name inst} $changed { lappend iterms {*}[$inst getITerms] }
dict for {name net} $drc_nets { lappend iterms {*}[$net getITerms] }
foreach iterm $iterms {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  dict set reroute [$net getName] $net
  $iterm disconnect
  $iterm connect $net
}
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

# In run clean_9 the new net of one repeater (net23920, four clock gate enables) got no guides here, so the
# detailed route left it open, and only sign-off's LVS found it. In this order the incremental global route
# routes none of the marked nets (on a small routed block, tests/eco_guides): a net that existed keeps the
# guides of the first global route, and a net that the repairs made has none. In clean_10's second routed
# ECO 61 of the 138 nets to reroute had a pin outside their old guides. A net without guides, or with a
# pin outside them, gets guides over the gcells of its pins' bounding box on M1 to M4. In clean_12's routed
# ECO 64 such nets spanned more than 20 um (up to 79 x 29 um), so the box is allowed up to 100 um, about a
# quarter of the core's width; a wider or taller box stops the stage. A port's net gets the box on M5 as
# well, the layer of the north and south pins (the west pins are on M4); in clean_12 nine port nets whose
# input buffers took hold buffers had the port's pin outside their guides.
source [file dirname [info script]]/../eco_guides.tcl
guide_rerouted_nets $reroute

# The detailed route runs in sessions of its own (flow/eco_route_dr.tcl) on this database, which keeps the
# guides of every net, with the list of the nets to reroute.
set f [open $build/5_2_eco_route_nets.txt w]
dict for {name net} $reroute { puts $f $name }
close $f
file delete -force $build/5_2_eco_route_pins.txt
# every net that is not rerouted keeps its wire
set lost {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $reroute [$net getName]]} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2 || [$net getWire] ne "NULL"} continue
  lappend lost [$net getName]
}
if {[llength $lost] > 0} { error "eco route: [llength $lost] nets not to reroute have lost their wires: [lrange $lost 0 9]" }
save_stage 5_2_eco_route_pre
puts "eco route: [dict size $changed] cells changed, [dict size $reroute] nets to reroute"
