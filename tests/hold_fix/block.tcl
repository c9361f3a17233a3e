# the small block routed with its capture flop clocked six buffers after the launch flop
source [file dirname [info script]]/kit.tcl
read_verilog [file dirname [info script]]/block.v
link_design t
initialize_floorplan -die_area {0 0 30 30} -core_area {1.08 1.08 28.92 28.92} -site asap7sc7p5t
source $P/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x y} {f0 4 10.8 cb1 6 16.2 cb2 9 16.2 cb3 12 16.2 cb4 15 16.2 cb5 18 16.2 cb6 21 16.2 {f1\[0\]} 20 10.8 ob 24 10.8 f3 4 5.4 f2 10 5.4 oz 14 5.4 f5 4 21.6 f4 10 21.6 ow 14 21.6} {
  set inst [$block findInst $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
set_routing_layers -signal M2-M7
global_route
detailed_route -verbose 0
write_db $out/routed.odb
