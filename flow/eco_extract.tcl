source [file dirname [info script]]/setup.tcl
load_stage $build/5_route.odb func 1 SS

# parasitics of the routed wires for the ECO, in a session of its own: the extractor rewrites the wires
# that it reads, and a database saved after it lost the router's 213,000 patch shapes, which left 25,951
# via enclosure and 3,632 corner spacing errors in the GDS of the first clean run
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco_before.spef
