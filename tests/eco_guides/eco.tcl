# One routed ECO on the small block: a new buffer takes loads of n0 onto a new net nn, the incremental
# global route reroutes both, and the flow's guide check (flow/eco_guides.tcl) runs before the detailed route.
#   ORDER=after:  the incremental route opens after the buffer is made and the pins are connected again,
#                 as flow/eco_route.tcl does
#   ORDER=before: it opens before the buffer is made
#   LOADS: the loads moved to nn; NB_X, NB_Y: the new buffer's place in um (default 20.0, 11.07)
set P $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set order $::env(ORDER)
read_lef $P/lef/asap7_tech_1x_201209.lef
read_lef $P/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $out/invbuf.lib
read_db $out/routed.odb
set_routing_layers -signal M2-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$order eq "before"} { global_route -start_incremental }
set n0 [$block findNet n0]
set nb [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] nb]
set nn [odb::dbNet_create $block nn]
foreach name $::env(LOADS) {
  set iterm [[$block findInst $name] findITerm A]
  $iterm disconnect
  $iterm connect $nn
}
[$nb findITerm A] connect $n0
[$nb findITerm Y] connect $nn
set nb_x [expr {[info exists ::env(NB_X)] ? $::env(NB_X) : 20.0}]
set nb_y [expr {[info exists ::env(NB_Y)] ? $::env(NB_Y) : 11.07}]
$nb setLocation [expr {int($nb_x * $dbu)}] [expr {int($nb_y * $dbu)}]
$nb setPlacementStatus PLACED
detailed_placement
if {$order eq "after"} { global_route -start_incremental }
set reroute [dict create n0 $n0 nn $nn]
foreach net [list $n0 $nn] {
  foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $net }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
foreach net [list $n0 $nn] { puts "guides after the incremental route: [$net getName] [llength [$net getGuides]]" }
source $::env(ECO_GUIDES)
guide_rerouted_nets $reroute
detailed_route -verbose 0
foreach net [list $n0 $nn] {
  if {[$net getWire] eq "NULL"} { error "eco guides test: [$net getName] has no wire" }
}
puts "eco guides test: every net routed"
