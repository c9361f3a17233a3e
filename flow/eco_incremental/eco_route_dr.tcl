# The incremental routed ECO, part of the flow up to commit 82d593a and not run by the flow or CI since
# (physical plan, section Routing): its detailed route did not converge on run clean_12. The guide check below
# is exercised by tests/eco_guides (make eco-guides-test). To run the stage, check out that commit.
source [file dirname [info script]]/setup.tcl
load_stage $build/5_2_eco_route_pre.odb func 1 SS
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# The detailed router can stop with DRT-1231 on a pin of an untouched net (trial on route_2's database:
# scan enable pins of flops far from any changed cell, whose wires reach their preferred access points,
# one to three pins in each attempt, found in the same order in two trials). Each attempt is a session of
# its own: run again in the same session, the router started each attempt from the last one's count of
# violations and stood at 1,002 from its 10th pass on. The pins that an attempt names are listed, and the
# next attempt removes their nets' wires too and routes them again from their global-route guides.
set reroute [dict create]
set f [open $build/5_2_eco_route_nets.txt]
while {[gets $f name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco route: net $name to reroute not found" }
  dict set reroute $name $net
}
close $f
set named 0
if {[file exists $build/5_2_eco_route_pins.txt]} {
  set f [open $build/5_2_eco_route_pins.txt]
  while {[gets $f name] >= 0} {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { error "eco route: the pin $name that the router named is not found" }
    set net [$iterm getNet]
    if {[llength [$net getGuides]] == 0} { error "eco route: the net of $name has no guides" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set reroute [$net getName] $net
    incr named
  }
  close $f
}
puts "eco route: [dict size $reroute] nets to reroute, $named of them for pins that an earlier attempt named"

# The guides of the other nets go, so that track assignment and the first pass of the detailed router see
# the rerouted nets alone; every other net keeps its wires, which the router reads as routed.
foreach net [$block getNets] {
  if {![dict exists $reroute [$net getName]]} { $net clearGuides }
}

set tee $build/logs/5_2_eco_route_drt.txt
utl::teeFileBegin $tee
set failed [catch { detailed_route -no_pin_access -output_drc $build/reports/5_2_eco_route_drc.rpt -droute_end_iter 64 -verbose 1 } message]
utl::teeFileEnd
if {$failed} {
  set f [open $tee]
  set text [read $f]
  close $f
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} { error "eco route: detailed route stopped: $message" }
  set f [open $build/5_2_eco_route_pins.txt a]
  foreach {match name} $pins { puts $f $name }
  close $f
  puts "eco route: detailed route stopped on [expr {[llength $pins] / 2}] pins without an access point, listed for the next attempt"
  exit 3
}
set violations [drt::detailed_route_num_drvs]
set open {}
dict for {name net} $reroute {
  if {[$net getWire] eq "NULL"} { lappend open $name }
}
save_stage 5_2_eco_route
if {[llength $open] > 0} { error "eco route: [llength $open] rerouted nets have no wire: [lrange $open 0 9]" }
if {$violations > 0} { error "eco route: $violations routing violations left, see $build/reports/5_2_eco_route_drc.rpt" }
puts "eco route: [dict size $reroute] nets rerouted with no violation"
