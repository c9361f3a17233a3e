source [file dirname [info script]]/setup.tcl
load_stage $build/3_1_global_place.odb func

# trees by location on the nets of high fanout, then repair of slew and capacitance, then legal rows.
# Slew is repaired here with the test inputs free and 15% under the limit, as at global route: in run
# clean_3 the repair at global route still found 3,111 pins over that target and added 2,521 buffers,
# which legalization pushed into full rows (10 um squares up to 98.6% of cell area), where detailed
# routing converged slowly. Buffers added here are legalized with the rest of the placement.
fanout_trees 20
estimate_parasitics -placement
free_test_inputs
one_thread { repair_design -slew_margin 15 -verbose }
hold_test_inputs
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
