proc hold_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    if {$path eq "NULL"} continue
    lappend pins [get_property $path endpoint]
  }
  return $pins
}

# The repair may touch only the nets of the failing paths, less those of setup-critical paths, so that it
# buffers the misses alone and puts the delay where setup has room. Endpoints that it leaves (RSZ-0064 in
# some rounds) get delay buffers at the endpoint pin, one a round.
proc add_hold_buffers {margin tight_nets buffer_cell} {
  set block [ord::get_db_block]
  set known [dict create]
  foreach inst [$block getInsts] { dict set known [$inst getName] 1 }

  set failing {}
  set open [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    if {$path eq "NULL"} continue
    lappend failing [get_full_name [get_property $path endpoint]]
    # the first point is the launch register's clock pin or the input port
    foreach point [lrange [get_property $path points] 1 end] {
      if {$point eq "NULL"} continue
      set pin [get_property $point pin]
      if {$pin eq "NULL"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net ne "NULL"} { dict set open [$db_net getName] 1 }
    }
  }
  foreach net $tight_nets { dict unset open [$net getName] }
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [dict exists $open [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "hold buffers: [llength $failing] endpoints under 0 ps, [dict size $open] nets of their paths open to the repair"
  repair_timing -hold -hold_margin $margin -verbose
  foreach net $held { $net setDoNotTouch 0 }

  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= 8} {incr round} {
    set pins {}
    foreach name $failing {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { error "hold buffers: endpoint $name not found after the repair" }
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $margin} { lappend pins $pin }
    }
    if {[llength $pins] == 0} break
    puts "hold buffers round $round: [llength $pins] endpoints under $margin ps after the repair, a delay buffer at each"
    foreach pin $pins {
      set index 0
      while {[$block findInst hold_fix_$index] ne "NULL"} { incr index }
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      insert_buffer -buffer_cell [get_lib_cells */$buffer_cell] -load_pins $pin -buffer_name hold_fix_$index \
        -net_name hold_fix_net_$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }

  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} { lappend added $inst }
  }
  return $added
}

# Only the new cells move in legalization. Their nets lose their routed wires and get guides where theirs
# do not cover every pin: on a routed database read from disk the incremental global route gave the marked
# nets none (tests/eco_guides), so it is not run.
proc reroute_new_cells {added} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $added { dict set new [$inst getName] 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $new [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set reroute [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set reroute [$net getName] $net
    }
  }
  set destroyed 0
  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }

  # any other net that has lost its wire is routed with them
  set lost 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $reroute [$net getName]]} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2 || [$net getWire] ne "NULL"} continue
    dict set reroute [$net getName] $net
    incr lost
  }
  guide_rerouted_nets $reroute
  puts "hold buffers: [llength $added] cells placed, [dict size $reroute] nets to reroute, $destroyed routed wires removed, $lost other nets without a wire"
  return $reroute
}

# The detailed route of the marked nets. The guides of every other net go, so that the router reads their
# wires as routed and leaves them; with the guides kept it routes every net again. A pin that the
# router finds without an access point (DRT-1231, also on nets not touched) is returned, for the caller to
# reroute its net too.
proc route_marked_nets {reroute drc_report tee} {
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $reroute [$net getName]]} { $net clearGuides }
  }
  utl::teeFileBegin $tee
  set failed [catch { detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 } message]
  utl::teeFileEnd
  if {$failed} {
    set f [open $tee]
    set text [read $f]
    close $f
    set pins {}
    foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] { lappend pins $name }
    if {[llength $pins] == 0} { error "hold buffers: detailed route stopped: $message" }
    return [list stopped $pins]
  }
  set open {}
  dict for {name net} $reroute {
    if {[$net getWire] eq "NULL"} { lappend open $name }
  }
  return [list routed [drt::detailed_route_num_drvs] $open]
}
