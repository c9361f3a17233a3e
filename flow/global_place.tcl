source [file dirname [info script]]/setup.tcl
load_stage $build/2_floorplan.odb func

# not timing driven: its repair_design inside placement stalls for over ten minutes on the unbuffered clock nets
global_placement -density 0.65

# chains by location, once the flops have their places
source $flow_dir/scan_stitch.tcl
join_regions
estimate_parasitics -placement
report_stage 3_1_global_place
write_outlines $build/reports/3_1_global_place_outlines.txt
save_stage 3_1_global_place
