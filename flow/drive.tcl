# drivers of slow nets one step stronger at a time, judged by the timer on the parasitics loaded
proc drive_strength {master} {
  if {![regexp {^(.*)x(p?)([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(L|SL)$} $master -> base point whole fraction fast flavour]} { return "" }
  set value [expr {$point eq "p" ? double("0.$whole") : $whole + ($fraction eq "" ? 0.0 : double("0.[string range $fraction 1 end]"))}]
  return [list $base $value $fast $flavour]
}

proc stronger_drivers {master} {
  lassign [drive_strength $master] base value fast flavour
  if {$base eq ""} { return {} }
  set options {}
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {[get_property $cell dont_use]} continue
    lassign [drive_strength $name] other strength other_fast other_flavour
    if {$other ne $base || $other_fast ne $fast} continue
    if {$strength < $value || ($strength == $value && ($flavour eq "SL" || $other_flavour eq "L"))} continue
    lappend options [list [expr {$strength + ($other_flavour eq "SL" ? 0.5 : 0.0)}] $name]
  }
  return [lmap option [lsort -real -index 0 -unique $options] {lindex $option 1}]
}

proc net_slew {driver} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
  }
  return $worst
}

proc upsize_slow_drivers {target} {
  set_max_transition $target [current_design]
  set report [with_output_to_variable text { report_check_types -max_slew -violators }]
  set_max_transition 80 [current_design]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} { error "route repair: unparsed slew line: $line" }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq "" || [get_property $pin is_clock]} continue
    dict set drivers [get_full_name $driver] $driver
  }
  set mended 0
  set left {}
  dict for {name driver} $drivers {
    set inst [get_cells -of_objects $driver]
    set before [net_slew $driver]
    set best [get_name [get_lib_cells -of_objects $inst]]
    set best_slew $before
    foreach master [stronger_drivers $best] {
      replace_cell $inst [get_lib_cells */$master]
      set slew [net_slew $driver]
      if {$slew < $best_slew} {
        set best $master
        set best_slew $slew
      }
      if {$slew <= $target} break
    }
    replace_cell $inst [get_lib_cells */$best]
    puts [format "slow driver: %s %.1f -> %.1f ps as %s" $name $before $best_slew $best]
    if {$best_slew <= $target} { incr mended } else { lappend left $name }
  }
  puts "slow drivers: [dict size $drivers] nets over [format %.1f $target] ps, $mended mended by drive, [llength $left] left"
  return [dict size $drivers]
}

# new and resized cells are connected again with the incremental route open, so that it reroutes their nets
proc reroute_changed {masters} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      $iterm disconnect
      $iterm connect $net
      incr touched
    }
  }
  puts "pins of new and resized cells connected again: $touched"
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion
}
