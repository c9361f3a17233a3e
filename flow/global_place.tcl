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
