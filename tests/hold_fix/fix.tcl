# Delay buffers for the block's hold misses with the flow's procedures, on the extracted wires. TIGHT names
# nets that stand for the setup-critical list, dont-touch for the repair. The margin is 8 ps, so that f4,
# which meets hold by about 5 ps, lies under it and must keep its path as it is.
source [file dirname [info script]]/kit.tcl
set flow_dir [file dirname [info script]]/../../flow
source $flow_dir/eco_guides.tcl
source $flow_dir/hold_buffers.tcl
read_db $out/$::env(FROM).odb
read_sdc [file dirname [info script]]/block.sdc
source $P/setRC.tcl
# the flow's own cells; with the HB delay cells free, the repair added nothing on the extracted wires
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
read_spef $out/$::env(FROM).spef
set_routing_layers -signal M2-M7
set block [ord::get_db_block]

write_def $out/$::env(FROM).def
set tight {}
foreach name $::env(TIGHT) { lappend tight [$block findNet $name] }
puts [format "hold before: %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
set added [add_hold_buffers 8.0 $tight BUFx2_ASAP7_75t_L]
# a net that lost its wire elsewhere, which the reroute must take up
if {[info exists ::env(LOSE)] && $::env(LOSE) ne ""} { odb::dbWire_destroy [[$block findNet $::env(LOSE)] getWire] }
puts "added: [lmap inst $added {$inst getName}]"
if {[[[$block findInst f4] findITerm D] getNet] ne [$block findNet q5]} { error "hold fix test: f4, which meets hold, got a delay buffer" }
set reroute [reroute_new_cells $added]
set result [route_marked_nets $reroute $out/$::env(STAGE)_drc.rpt $out/$::env(STAGE)_drt.txt]
puts "route: $result"
if {[lindex $result 0] ne "routed" || [lindex $result 1] != 0 || [llength [lindex $result 2]] > 0} { error "hold fix test: the marked nets did not route clean" }

# every net that was not marked keeps its wire as routed, by its routing in the DEF before and after
proc def_nets {file} {
  set f [open $file]
  set text [read $f]
  close $f
  set nets [dict create]
  set body [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
  foreach entry [lrange [split [string map [list "\n    - " "\x01"] $body] "\x01"] 1 end] {
    # the routing alone: the timer marks clock nets USE CLOCK
    dict set nets [lindex [split $entry] 0] [string range $entry [string first "+ ROUTED" $entry] end]
  }
  return $nets
}
set before [def_nets $out/$::env(FROM).def]
write_def $out/$::env(STAGE).def
set after [def_nets $out/$::env(STAGE).def]
if {[dict size $before] == 0} { error "hold fix test: no nets read from the DEF" }
set changed {}
dict for {name text} $before {
  if {[dict exists $reroute $name]} continue
  if {![dict exists $after $name] || [dict get $after $name] ne $text} { lappend changed $name }
}
if {[llength $changed] > 0} { error "hold fix test: unmarked nets rerouted: $changed" }
puts "hold fix test: [dict size $reroute] nets rerouted, every other wire kept"
write_db $out/$::env(STAGE).odb
