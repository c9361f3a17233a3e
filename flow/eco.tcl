source [file dirname [info script]]/setup.tcl
load_stage $build/5_route.odb func 1 SS

# setup misses of the routed database, mended by swapping cells of the failing paths from the low to the
# super-low threshold flavour. Both flavours share the footprint and the pin shapes, so every wire stays as
# routed. An incremental global and detailed route on this database rerouted the whole block, so the ECO
# moves no cell and adds none. Paths are mended to 3 ps, which sign-off's extraction of the same wires
# matched to 0.1 ps in run final_2.
read_spef $build/5_2_eco_before.spef
report_stage 5_2_eco_before

set swapped 0
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 3 -group_path_count 500 -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst eq ""} continue
      set cell [get_full_name [get_lib_cells -of_objects $inst]]
      if {![string match *_ASAP7_75t_L $cell]} continue
      dict set names [get_full_name $inst] [regsub {_L$} [get_name [get_lib_cells -of_objects $inst]] _SL]
    }
  }
  if {[dict size $names] == 0} break
  dict for {name master} $names {
    replace_cell [get_cells $name] [get_lib_cells */$master]
    incr swapped
  }
  puts "eco round $round: [llength $paths] failing endpoints, [dict size $names] cells to super-low threshold, worst [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}
puts "eco: $swapped cells swapped"

save_stage 5_2_eco
report_stage 5_2_eco
