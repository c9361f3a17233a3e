source [file dirname [info script]]/setup.tcl
load_stage $build/2_floorplan.odb func

# not timing driven: its repair_design inside placement stalls for over ten minutes on the unbuffered clock nets
# target density a little above the regions' own (the floorplan's plan), so that the cells spread over their region
set file [open $build/reports/floorplan.json]
set floorplan [read $file]
close $file
regexp {"region_density": ([0-9.]+)} $floorplan - plan_density
set density [expr {$plan_density + 0.03}]
puts [format "global placement at target density %.2f (regions at %.2f)" $density $plan_density]
# The floorplan's scan enable tree (flow/scan_swap.tcl) has no locations, and the chain stitching below
# builds it again by location, so its buffers leave the global placement. Left in, its 1,041 buffers joined
# no region and took the rows outside every region: with the vertex write queue's region under the block
# assembler's memories those rows were only the gaps between regions, and the placer's overflow for them
# stalled at 0.17 until it diverged (GPL-0305, run ring_3).
set enable_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match scan_enable_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  incr enable_buffers
}
puts "scan enable buffers out of the global placement: $enable_buffers"
global_placement -density $density

# the pins again, against the placed cells (flow/pins.tcl), ahead of the chains that start and end at them
set regions [dict create]
foreach name {intake coder master} {
  if {![regexp "\"$name\": \\\[(\[^\]\]*)\\\]" $floorplan - box]} { error "global place: region $name not in the floorplan report" }
  dict set regions $name [split [string map {" " ""} $box] ,]
}
source $flow_dir/pins.tcl
clear_io_pin_constraints
place_block_pins [dict create regions $regions] 1

# chains by location, once the flops have their places
source $flow_dir/scan_stitch.tcl
join_regions
estimate_parasitics -placement
report_stage 3_1_global_place
write_outlines $build/reports/3_1_global_place_outlines.txt
save_stage 3_1_global_place
