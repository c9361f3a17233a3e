# A small routed block for the routed ECO's guide handling (tests/eco_guides/run.sh): one driver and four
# loads on net n0, placed, globally and detail routed with the kit's cells, saved as $out/routed.odb.
set P $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
read_lef $P/lef/asap7_tech_1x_201209.lef
read_lef $P/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $out/invbuf.lib
read_verilog [file dirname [info script]]/block.v
link_design t
initialize_floorplan -die_area {0 0 30 30} -core_area {1.08 1.08 28.92 28.92} -site asap7sc7p5t
source $P/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x} {b0 3 l0 20 l1 20.5 l2 21 l3 21.5} {
  set inst [$block findInst $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int(10.8 * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
set_routing_layers -signal M2-M7
global_route
detailed_route -verbose 0
write_db $out/routed.odb
