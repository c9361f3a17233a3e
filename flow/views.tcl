source [file dirname [info script]]/setup.tcl
set view_corner $::env(VIEW_CORNER)
load_stage $build/6_final.odb func 1 $view_corner
read_spef $build/6_final_$view_corner.spef

# a timing view a session, each corner alone; ideal input drive so that no port driver is counted into the arcs
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_$view_corner $build/views/${design}_$view_corner.lib

if {$view_corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L} $build/views/$design.v
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  write_sdc -no_timestamp $build/views/$design.sdc
  write_def $build/6_final.def
}
