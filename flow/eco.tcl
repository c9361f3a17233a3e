source [file dirname [info script]]/setup.tcl

# The session serves twice: on the routed database ahead of the routed ECO, and with ECO_PASS=route on the
# database that the routed ECO routed again, where threshold swaps alone mend what the new wires left.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "swap"}]
if {$pass eq "route"} {
  load_stage $build/5_2_eco_route.odb func 1 SS
  set spef $build/5_2_eco_after.spef
  set stage 5_2_eco_route_slow
  set swaps_file $build/5_2_eco_route_swaps.txt
} else {
  load_stage $build/5_route.odb func 1 SS
  set spef $build/5_2_eco_before.spef
  set stage 5_2_eco_slow
  set swaps_file $build/5_2_eco_swaps.txt
}

# setup misses of the routed database, mended by swapping cells of the failing paths from the low to the
# super-low threshold flavour. Both flavours share the footprint and the pin shapes, so every wire stays as
# routed. What the swaps cannot mend, such as a weak driver that is already of the super-low flavour, is
# left to the routed ECO after the fast-corner check, which sizes and buffers the failing nets and reroutes
# the nets it changes. Paths are mended to 3 ps, which sign-off's extraction of the same wires matched to
# 0.1 ps in run final_2.
read_spef $spef
report_stage [expr {$pass eq "route" ? "5_2_eco_route_after" : "5_2_eco_before"}]
# The data transition limit is 80 ps; the ECO sessions mend pins over 76 ps, so that a pin just under the
# limit here does not end over it after the routed ECO has changed its neighbours (run clean_9: wire10782/A
# at 80.4 ps in sign-off's extraction of the final layout). Only these sessions hold the tighter limit.
set_max_transition 76 [current_design]

set swapped 0
set eco_swaps {}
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
    lappend eco_swaps $name
    incr swapped
  }
  puts "eco round $round: [llength $paths] failing endpoints, [dict size $names] cells to super-low threshold, worst [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}
puts "eco: $swapped cells swapped for setup"

# data slew: the driver of each net with a pin over its limit at SS takes the super-low threshold flavour,
# whose stronger drive shortens the transition with the same wires. The test inputs are free, since sign-off
# judges the transition of the scan and test enable trees, which are constant in functional mode. On the
# database of run clean_1, 748 swaps took the pins over 80 ps from 2,813 to 389.
proc slew_violators {} {
  set report [with_output_to_variable text { report_check_types -max_slew -violators }]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin]} { error "eco: unparsed slew line: $line" }
    lappend pins $pin
  }
  return $pins
}
free_test_inputs
set slew_swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators]
  set names {}
  set unmatched 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      # an output port: its net has the port's name
      set net [get_nets -quiet $name]
    }
    set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction==output"]}]
    if {$driver eq ""} {
      incr unmatched
      continue
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_name [get_lib_cells -of_objects $inst]]
    if {![string match *_ASAP7_75t_L $cell]} continue
    dict set names [get_full_name $inst] [regsub {_L$} $cell _SL]
  }
  puts "eco slew round $round: [llength $pins] pins over their limit, [dict size $names] drivers to super-low threshold, $unmatched pins without a driving cell"
  if {[dict size $names] == 0} break
  dict for {name master} $names {
    replace_cell [get_cells $name] [get_lib_cells */$master]
    lappend eco_swaps $name
    incr slew_swapped
  }
}
hold_test_inputs
puts "eco: $slew_swapped cells swapped for slew"

# the fast-corner session checks hold at every cell that this session swapped
set out [open $swaps_file w]
foreach name $eco_swaps { puts $out $name }
close $out

# The nets of the paths with less than 30 ps of setup slack at SS, for the fast-corner sessions: their hold
# repair sees the fast corner alone, and in run clean_12 it put a delay buffer on m_axi_awready's net,
# which took the write master's lead counter from +23.6 to -29.1 ps at SS. Those nets are dont-touch for
# their repair, which then delays the short paths nearer their endpoints.
set tight_file [expr {$pass eq "route" ? "$build/5_2_eco_route_setup_tight.txt" : "$build/5_2_eco_setup_tight.txt"}]
set tight [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 30 -group_path_count 5000 -endpoint_path_count 4] {
  if {$path eq "NULL"} continue
  foreach point [get_property $path points] {
    if {$point eq "NULL"} continue
    set pin [get_property $point pin]
    if {$pin eq "NULL"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    # a port's net is known to the timer by the port's name
    set db_net [sta::sta_to_db_net $net]
    dict set tight [expr {$db_net ne "NULL" ? [$db_net getName] : [string map {\\ {}} [get_full_name $net]]}] 1
  }
}
set out [open $tight_file w]
foreach name [dict keys $tight] { puts $out $name }
close $out
puts "eco: [dict size $tight] nets on paths with less than 30 ps of setup slack at SS"

save_stage $stage
report_stage $stage
