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

# walk the tree from the clock port: tree pins, sinks and clock nets
proc walk_tree {clock port} {
  global tree_pins sinks clock_nets
  set queue [list [get_nets $port]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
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
          lappend sinks [list $pin $kind $clock]
          set leaf 1
        }
        gate {
          if {[pin_name $pin] eq "CLK"} {
            set next [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
            if {$next ne "" && $next ne "NULL"} { lappend queue $next }
          }
        }
        default {
          foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
            # an unconnected output (the tree's dummy loads) gives NULL
            set next [get_nets -quiet -of_objects $output]
            if {$next ne "" && $next ne "NULL"} { lappend queue $next }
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

# slew at every pin of the tree
foreach entry $tree_pins {
  lassign $entry pin kind clock
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    puts $out "slew - $kind $clock {[get_full_name $pin]}"
  } else {
    puts $out "slew [format %.1f $slew] $kind $clock {[get_full_name $pin]}"
  }
}

# derated slack
puts $out "slack setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $out "slack hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]"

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

if {[info exists ::env(CLOCK_REPORT_WIRE)] && $::env(CLOCK_REPORT_WIRE)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $clock_nets {
    lassign $entry name leaf clock
    set net [$block findNet $name]
    # the database keeps the brackets of a bus or generate name escaped, the timer's name does not
    if {$net eq "NULL"} { set net [$block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]] }
    if {$net eq "NULL"} {
      puts $out "wire {$name} $leaf $clock missing"
      continue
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
