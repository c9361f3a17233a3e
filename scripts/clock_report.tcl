source [file join [file dirname [info script]] .. flow setup.tcl]

set mode $::env(CLOCK_REPORT_MODE)
set corner $::env(CLOCK_REPORT_CORNER)
set out [open $::env(CLOCK_REPORT_OUT) w]
load_stage $::env(CLOCK_REPORT_ODB) $mode 1 $corner

# parasitics
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  puts $out "parasitics spef $::env(CLOCK_REPORT_SPEF)"
} else {
  estimate_parasitics -placement
  puts $out "parasitics estimated from placement"
}

proc pin_name {pin} {
  return [lindex [split [get_full_name $pin] /] end]
}

proc clock_kind {inst pin} {
  set cell [get_property $inst ref_name]
  if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} { return buffer }
  if {[regexp {^ICG} $cell]} { return gate }
  if {[regexp {^fakeram} $cell]} { return macro }
  if {[get_property $pin is_register_clock]} { return register }
  return other
}

# walk the tree from the clock port: tree pins, sinks and clock nets, each sink with whether a clock gate
# stands on its path and which fishbone branch driver it hangs under
proc walk_tree {clock port} {
  global tree_pins sinks clock_nets
  set queue [list [list [get_nets $port] 0 ""]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gated side
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set leaf 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        lappend tree_pins [list $pin driver $clock]
        continue
      }
      set inst [get_cells -of_objects $pin]
      set kind [clock_kind $inst $pin]
      lappend tree_pins [list $pin $kind $clock]
      switch -- $kind {
        register -
        macro {
          lappend sinks [list $pin $kind $clock $gated $side]
          set leaf 1
        }
        gate {
          if {[pin_name $pin] eq "CLK"} {
            set next [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
            if {$next ne "" && $next ne "NULL"} { lappend queue [list $next 1 $side] }
          }
        }
        default {
          set next_side $side
          if {[regexp "^clkbuf_fb_${clock}_branch_(east|west)\$" [get_full_name $inst] -> branch]} {
            set next_side $branch
          }
          foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
            # an unconnected output (the tree's dummy loads) gives NULL
            set next [get_nets -quiet -of_objects $output]
            if {$next ne "" && $next ne "NULL"} { lappend queue [list $next $gated $next_side] }
          }
        }
      }
    }
    lappend clock_nets [list $name $leaf $clock]
  }
}

set tree_pins {}
set sinks {}
set clock_nets {}
foreach clock {clk_core clk_reg} {
  walk_tree $clock $clock
}

# tree composition
set counts [dict create buffer 0 gate 0 other 0 register 0 macro 0]
foreach entry $tree_pins {
  lassign $entry pin kind clock
  if {$kind ne "driver"} { dict incr counts $kind }
}
puts $out "tree [dict get $counts buffer] [dict get $counts gate] [dict get $counts other] [dict get $counts register] [dict get $counts macro] [llength $clock_nets]"

# insertion delay and skew from the late arrivals at the sinks
proc report_latency {out} {
  global sinks
  foreach clock {clk_core clk_reg} {
    set count 0
    set latest -1e30
    set earliest 1e30
    set latest_pin ""
    set earliest_pin ""
    set unclocked 0
    foreach entry $sinks {
      lassign $entry pin kind sink_clock
      if {$sink_clock ne $clock} continue
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        if {$unclocked < 5} {
          puts $out "unclocked $clock {[get_full_name $pin]} rise $arrival fall [get_property $pin arrival_max_fall]"
        }
        incr unclocked
        continue
      }
      incr count
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
      if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
      }
    }
    if {$count == 0} {
      puts $out "latency $clock 0 $unclocked - - - -"
    } else {
      puts $out "latency $clock $count $unclocked [format %.1f $earliest] [format %.1f $latest] {$earliest_pin} {$latest_pin}"
    }
  }
}

# slew at every pin of the tree
proc report_slews {out} {
  global tree_pins
  foreach entry $tree_pins {
    lassign $entry pin kind clock
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      puts $out "slew - $kind $clock {[get_full_name $pin]}"
    } else {
      puts $out "slew [format %.1f $slew] $kind $clock {[get_full_name $pin]}"
    }
  }
}

proc sink_arrivals {} {
  global sinks
  set arrivals {}
  foreach entry $sinks {
    set pin [lindex $entry 0]
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

# logic value of every input of the tree's buffers, gates and other cells
proc tree_input_values {} {
  global tree_pins
  set values [dict create]
  foreach entry $tree_pins {
    lassign $entry pin kind clock
    if {$kind ni {buffer gate other}} continue
    set inst [get_cells -of_objects $pin]
    foreach input [get_pins -of_objects $inst -filter "direction==input"] {
      dict set values [get_full_name $input] [list $kind [sta::pin_sim_logic_value $input]]
    }
  }
  return $values
}

# derated slack, with the endpoint of the worst path
proc worst_endpoint {delay} {
  set worst ""
  set endpoint -
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return $endpoint
}

proc report_slack {out} {
  puts $out "slack setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] {[worst_endpoint max]}"
  puts $out "slack hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]] {[worst_endpoint min]}"
}

# paths between the fishbone's branches: setup at the slow corner, hold at the fast one
proc report_branch_paths {out corner} {
  global sinks
  foreach clock {clk_core clk_reg} {
    set drivers [llength [get_cells -quiet [list clkbuf_fb_${clock}_branch_east clkbuf_fb_${clock}_branch_west]]]
    set count [dict create east 0 west 0 "" 0]
    foreach entry $sinks {
      lassign $entry pin kind sink_clock gated side
      if {$sink_clock eq $clock} { dict incr count $side }
    }
    puts $out "branches $clock $drivers [dict get $count east] [dict get $count west] [dict get $count {}]"
  }
  set branch_pins [dict create east {} west {}]
  set clock_pins [dict create]
  foreach entry $sinks {
    lassign $entry pin kind clock gated side
    if {$side ne ""} { dict lappend branch_pins $side $pin }
    set inst [get_cells -of_objects $pin]
    dict set clock_pins [get_full_name $inst] [list $pin $clock [get_property $inst ref_name]]
  }
  set delay [expr {$corner eq "FF" ? "min" : "max"}]
  set check [expr {$corner eq "FF" ? "hold" : "setup"}]
  foreach {launch capture} {east west west east} {
    if {[llength [dict get $branch_pins $launch]] == 0 || [llength [dict get $branch_pins $capture]] == 0} continue
    set ends [find_timing_paths -from [dict get $branch_pins $launch] -to [get_cells -of_objects [dict get $branch_pins $capture]] \
      -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    # Every path is read before any other timing query, which drops the filtered search and its paths
    # (reading a pin's arrival in between crashed OpenSTA). The launch clock is read at the register's
    # clock pin afterwards, the capture clock from the path.
    set rows {}
    foreach path $ends {
      lappend rows [list [get_property $path slack] [expr {[$path target_clk_delay] * 1e12}] \
        [get_full_name [get_cells -of_objects [get_property $path startpoint]]] [get_full_name [get_property $path endpoint]]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
      lassign $row slack capture_arrival start end
      lassign [dict get $clock_pins $start] pin clock cell
      set edge rise
      set launch_arrival [get_property $pin arrival_${delay}_rise]
      if {[regexp {^DLL} $cell]} {
        # the lockup latches open, and launch, on the falling edge half a period in
        set edge fall
        set launch_arrival [expr {[get_property $pin arrival_${delay}_fall] - [get_property [get_clocks $clock] period] / 2.0}]
      }
      puts $out "cross $check $launch $capture [format %.1f $slack] [format %.1f $launch_arrival] [format %.1f $capture_arrival] $edge {$start} {$end}"
    }
    puts $out "cross_done $check $launch $capture [llength $rows]"
  }
}

if {$mode eq "shift"} {
  # OpenSTA passes no rising edge through a clock gate whose SE or ENA is held constant, yet in shift mode
  # test mode opens every gate. The slack is taken under the shift constraints first, and the clock figures
  # after the ports' case analysis is removed; the tree inputs it reaches and the arrivals of the ungated
  # sinks with and without it are written for the report to judge.
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} { lappend held [list [get_full_name $port] $value] }
  }
  puts $out "case held [llength $held] [join [lmap item $held {join $item =}] { }]"
  set held_arrivals [sink_arrivals]
  set held_values [tree_input_values]
  report_slack $out
  report_branch_paths $out $corner

  foreach item $held { unset_case_analysis [get_ports [lindex $item 0]] }
  set free_arrivals [sink_arrivals]
  set free_values [tree_input_values]

  set changed [dict create]
  dict for {name entry} $held_values {
    lassign $entry kind value
    set free [lindex [dict get $free_values $name] 1]
    if {$value eq $free} continue
    set key [list $kind [lindex [split $name /] end] $value $free]
    dict incr changed $key
    if {[dict get $changed $key] == 1} { puts $out "case example [join $key] {$name}" }
  }
  dict for {key count} $changed {
    puts $out "case changed [join $key] $count"
  }
  set compared 0
  set gated_count 0
  set difference 0.0
  set worst_pin ""
  foreach entry $sinks held_arrival $held_arrivals free_arrival $free_arrivals {
    lassign $entry pin kind clock gated
    if {$gated} {
      incr gated_count
      continue
    }
    incr compared
    foreach a $held_arrival b $free_arrival {
      if {$a eq $b} continue
      if {![string is double -strict $a] || ![string is double -strict $b]} {
        set difference inf
        set worst_pin [get_full_name $pin]
        continue
      }
      set delta [expr {abs($a - $b)}]
      if {$difference ne "inf" && $delta > $difference} {
        set difference $delta
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $out "case compared $compared $gated_count $difference {$worst_pin}"

  report_latency $out
  report_slews $out
} else {
  report_latency $out
  report_slews $out
  report_slack $out
  report_branch_paths $out $corner
}

# routed clock wire by layer
proc wire_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths [dict create]
  set points [dict create]
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set previous ""
    } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION || $opcode == $::odb::dbWireDecoder_SHORT
              || $opcode == $::odb::dbWireDecoder_VWIRE} {
      set junction [$decoder getJunctionValue]
      set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : ""}]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set layer [[$decoder getLayer] getName]
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
        if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
      dict set points [$decoder getJunctionId] $point
      set previous $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      if {$previous ne ""} { dict set points [$decoder getJunctionId] $previous }
    }
  }
  return $lengths
}

# Global-route guide length by layer. The guides are boxes on the gcell grid, with a box of one gcell on
# every layer of a via stack and boxes of one net and layer often overlapping by a gcell. The boxes of one
# row (column on a vertical layer) are merged, and each merged run counts from the centre of its first
# gcell to the centre of its last, along the layer's preferred direction.
proc guide_lengths {net pitch_x pitch_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set runs [dict create]
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    set direction [$layer getDirection]
    if {$direction eq "NONE"} { set direction [expr {[$box dx] >= [$box dy] ? "HORIZONTAL" : "VERTICAL"}] }
    if {$direction eq "HORIZONTAL"} {
      dict lappend runs [list [$layer getName] [$box yMin] [$box yMax] $pitch_x] [list [$box xMin] [$box xMax]]
    } else {
      dict lappend runs [list [$layer getName] [$box xMin] [$box xMax] $pitch_y] [list [$box yMin] [$box yMax]]
    }
  }
  set lengths [dict create]
  dict for {key spans} $runs {
    lassign $key layer low high pitch
    set total 0
    set start ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a b
      if {$start eq "" || $a > $end} {
        if {$start ne ""} { incr total [expr {max(0, $end - $start - $pitch)}] }
        set start $a
        set end $b
      } elseif {$b > $end} {
        set end $b
      }
    }
    incr total [expr {max(0, $end - $start - $pitch)}]
    if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $total / double($dbu)}]
  }
  return $lengths
}

proc gcell_pitch {coordinates} {
  if {[llength $coordinates] < 2} { return 0 }
  return [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]
}

if {[info exists ::env(CLOCK_REPORT_WIRE)] && $::env(CLOCK_REPORT_WIRE)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set pitch_x 0
  set pitch_y 0
  if {$grid ne "NULL"} {
    set pitch_x [gcell_pitch [$grid getGridX]]
    set pitch_y [gcell_pitch [$grid getGridY]]
  }
  puts $out "gcell [expr {$pitch_x / double($dbu)}] [expr {$pitch_y / double($dbu)}]"
  foreach entry $clock_nets {
    lassign $entry name leaf clock
    set net [$block findNet $name]
    # the database keeps the brackets of a bus or generate name escaped, the timer's name does not
    if {$net eq "NULL"} { set net [$block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]] }
    if {$net eq "NULL"} {
      puts $out "wire {$name} $leaf $clock missing"
      continue
    }
    set guides [guide_lengths $net $pitch_x $pitch_y]
    if {[llength [$net getGuides]] == 0} {
      puts $out "guide {$name} $leaf $clock none"
    }
    dict for {layer length} $guides {
      puts $out "guide {$name} $leaf $clock $layer [format %.2f $length]"
    }
    set lengths [wire_lengths $net]
    if {[dict size $lengths] == 0} {
      # no routed wire: half the perimeter of the pins' box, for scale only
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        lappend xs $x
        lappend ys $y
      }
      set span 0
      if {[llength $xs] > 1} {
        set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
      }
      puts $out "wire {$name} $leaf $clock unrouted [format %.1f $span]"
    } else {
      dict for {layer length} $lengths {
        puts $out "wire {$name} $leaf $clock $layer [format %.2f $length]"
      }
    }
  }
}

close $out
