source [file dirname [info script]]/setup.tcl
load_stage $build/5_2_eco_route_pre.odb func 1 SS

# the detailed route of the routed ECO's new global route (flow/eco_route.tcl), in the settings of the
# first one (flow/detail_route.tcl)
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $build/reports/5_2_eco_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
set open {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
save_stage 5_2_eco_route
if {[llength $open] > 0} { error "eco route: [llength $open] nets have no wire: [lrange $open 0 9]" }
if {$violations > 0} { error "eco route: $violations routing violations left, see $build/reports/5_2_eco_route_drc.rpt" }
puts "eco route: the block routed again with no violation"
