source [file dirname [info script]]/kit.tcl
read_db $out/$::env(STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $P/rcx_patterns.rules
write_spef $out/$::env(STAGE).spef
