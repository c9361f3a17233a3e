source [file dirname [info script]]/setup.tcl
load_stage $build/3_1_global_place.odb func

# trees by location on the nets of high fanout, then repair of slew and capacitance, then legal rows
fanout_trees 20
estimate_parasitics -placement
one_thread { repair_design -verbose }
save_stage 3_2_repaired
join_regions
detailed_placement -max_displacement {60 30}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 3_3_legal
save_stage 3_3_legal

# setup repair at the slow corner
estimate_parasitics -placement
one_thread { repair_timing -setup -repair_tns 10 -verbose }
join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
report_cell_usage -file $build/reports/cell_usage_place.txt
write_outlines $build/reports/3_place_outlines.txt
save_stage 3_place
