source [file dirname [info script]]/setup.tcl
load_stage $build/5_2_eco.odb func 1

# decap and filler of each threshold flavour, since the legalizer fills beside a cell with its own implant;
# placed after routing, as the pin access of the router took twice as long with them in the rows
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 6_final

# extracted parasitics; the kit has one set of extraction rules, so both corners share the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final_SS.spef
file copy -force $build/6_final_SS.spef $build/6_final_FF.spef
read_spef $build/6_final_SS.spef
report_stage 6_final
report_clock_skew
report_cell_usage -file $build/reports/cell_usage_final.txt
