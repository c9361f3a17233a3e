source [file dirname [info script]]/setup.tcl
source $flow_dir/hold_buffers.tcl
load_stage $build/5_2_eco_fix_pre.odb func 1 SS
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# Each attempt is a session of its own. Pins that an earlier attempt found without an access point have
# their nets' wires removed, and those nets are routed again from their guides.
set reroute [dict create]
set f [open $build/5_2_eco_fix_nets.txt]
while {[gets $f name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco fix hold: net $name to reroute not found" }
  dict set reroute $name $net
}
close $f
if {[file exists $build/5_2_eco_fix_pins.txt]} {
  set f [open $build/5_2_eco_fix_pins.txt]
  while {[gets $f name] >= 0} {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { error "eco fix hold: the pin $name that the router named is not found" }
    set net [$iterm getNet]
    if {[llength [$net getGuides]] == 0} { error "eco fix hold: the net of $name has no guides" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set reroute [$net getName] $net
  }
  close $f
}
puts "eco fix hold: [dict size $reroute] nets to reroute"

set result [route_marked_nets $reroute $build/reports/5_2_eco_fix_drc.rpt $build/logs/5_2_eco_fix_drt.txt]
if {[lindex $result 0] eq "stopped"} {
  set f [open $build/5_2_eco_fix_pins.txt a]
  foreach name [lindex $result 1] { puts $f $name }
  close $f
  puts "eco fix hold: detailed route stopped on [llength [lindex $result 1]] pins without an access point, listed for the next attempt"
  exit 3
}
lassign $result status violations open
if {[llength $open] > 0 || $violations > 0} {
  save_stage 5_2_eco_fix_failed
  error "eco fix hold: $violations routing violations left ([llength $open] rerouted nets without a wire: [lrange $open 0 9]), see $build/reports/5_2_eco_fix_drc.rpt and 5_2_eco_fix_failed.odb"
}
save_stage 5_2_eco_fix_routed
puts "eco fix hold: [dict size $reroute] nets rerouted with no violation"
