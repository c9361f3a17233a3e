source [file dirname [info script]]/setup.tcl
set view_task $::env(VIEW_TASK)
# the typical corner has no place in the flow's repair, only in the views
dict set corner_role TT typical
file mkdir $build/views

# the derates and the latency-free bounds as the constraints set them, to be replayed onto annotated delays
proc record_call {calls command op} {
  lappend ::$calls [lrange $command 1 end]
}

proc latency_free_bounds {} {
  set bounds {}
  foreach call $::view_max_delays {
    if {"-ignore_clock_latency" ni $call} continue
    set value ""
    set ports {}
    for {set i 0} {$i < [llength $call]} {incr i} {
      set word [lindex $call $i]
      switch -- $word {
        -ignore_clock_latency {}
        -from { foreach port [lindex $call [incr i]] { lappend ports [get_full_name $port] } }
        default {
          if {[string match -* $word] || $value ne ""} { error "set_max_delay $call is not carried into the timing model" }
          set value $word
        }
      }
    }
    foreach port $ports { dict set bounds $port $value }
  }
  return $bounds
}

# every derate of the constraints set again to 1, for timing on delays that carry the derates already
proc neutral_derates {} {
  foreach call $::view_derates {
    set words {}
    set replaced 0
    foreach word $call {
      if {!$replaced && ![string match -* $word]} {
        set word 1.0
        set replaced 1
      }
      lappend words $word
    }
    set_timing_derate {*}$words
  }
}

proc derate_table {} {
  set table {}
  foreach call $::view_derates {
    set sides {early late}
    set paths {clock data}
    set kinds {cell net}
    set value ""
    set cells {}
    foreach word $call {
      switch -- $word {
        -early { set sides early }
        -late { set sides late }
        -clock { set paths clock }
        -data { set paths data }
        -cell_delay { set kinds cell }
        -net_delay { set kinds net }
        default {
          if {[string match -* $word]} { error "set_timing_derate $word is not carried into the timing model" }
          if {$value eq ""} {
            set value $word
            continue
          }
          foreach object $word {
            if {[sta::object_type $object] ne "LibertyCell"} { error "set_timing_derate on a [sta::object_type $object] is not carried into the timing model" }
            lappend cells [get_name $object]
          }
          if {![llength $cells]} { error "set_timing_derate $call matches no library cell" }
        }
      }
    }
    if {![llength $cells]} { set cells * }
    foreach side $sides { foreach path $paths { foreach kind $kinds { foreach cell $cells {
      dict set table $kind,$path,$side,$cell $value
    } } } }
  }
  return $table
}

proc derate_of {table kind path side cell} {
  foreach key [list $kind,$path,$side,$cell $kind,$path,$side,*] {
    if {[dict exists $table $key]} { return [dict get $table $key] }
  }
  return 1.0
}

# the clock sources and the instances that drive the clock network down to the register clock pins
proc clock_drivers {} {
  set found {}
  set queue {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      dict set found [get_full_name $pin] 1
      lappend queue $pin
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set to [$edge to_pin]
        if {[$edge role] in {wire combinational "Reg Clk to Q" "Latch En to Q"} && [sta::is_clock $to]} {
          if {[$edge role] ne "wire"} { dict set found [get_full_name [$to instance]] 1 }
          lappend queue $to
        }
      }
      $edges finish
    }
  }
  return $found
}

proc sdf_name {text} {
  regsub -all {\\(.)} $text {\1} text
  return $text
}

# the checks are left to the timer, since their values follow the slews. The late copy takes the early derate on
# min delays and the late one on max delays; in the early copy the max delays are the derated min delays too.
# The wires from the inputs carry the delay of the port's driving cell, which the top counts itself: they are
# set to zero, and the driver's slew stays.
proc derate_sdf {in late_out early_out table clocks inputs} {
  set source [open $in r]
  set late_target [open $late_out w]
  set early_target [open $early_out w]
  set cell ""
  set path data
  set pattern {\(([-0-9.eE]*):([-0-9.eE]*):([-0-9.eE]*)\)}
  set check_depth 0
  while {[gets $source line] >= 0} {
    if {$check_depth > 0 || [string match "*(TIMINGCHECK*" $line]} {
      incr check_depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
      continue
    }
    if {[regexp {^\s*\(CELLTYPE "([^"]*)"\)} $line -> cell]} {
    } elseif {[regexp {^\s*\(INSTANCE\s*([^)]*)\)} $line -> instance]} {
      set path [expr {[dict exists $clocks [sdf_name $instance]] ? "clock" : "data"}]
    } elseif {[regexp {\((IOPATH|INTERCONNECT)\s+(\S+)} $line -> kind from]} {
      if {$kind eq "INTERCONNECT" && [dict exists $inputs [sdf_name $from]]} {
        regsub -all $pattern $line {(0.0000::0.0000)} line
        puts $late_target $line
        puts $early_target $line
        continue
      }
      if {$kind eq "INTERCONNECT"} {
        set from [sdf_name $from]
        set key [expr {[dict exists $clocks $from] || [dict exists $clocks [file dirname $from]] ? "net,clock" : "net,data"}]
        set type *
      } else {
        set key cell,$path
        set type $cell
      }
      if {![info exists factors($key,$type)]} {
        set factors($key,$type) [list [derate_of $table {*}[split $key ,] early $type] [derate_of $table {*}[split $key ,] late $type]]
      }
      lassign $factors($key,$type) early late
      set late_line ""
      set early_line ""
      set rest $line
      while {[regexp -indices $pattern $rest whole low typ high]} {
        set head [string range $rest 0 [expr {[lindex $whole 0] - 1}]]
        set low [string range $rest {*}$low]
        set high [string range $rest {*}$high]
        set low [expr {$low eq "" ? "" : [format %.4f [expr {$low * $early}]]}]
        set high [expr {$high eq "" ? "" : [format %.4f [expr {$high * $late}]]}]
        append late_line "${head}(${low}::${high})"
        append early_line "${head}(${low}::${low})"
        set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
      }
      puts $late_target "$late_line$rest"
      puts $early_target "$early_line$rest"
      continue
    }
    puts $late_target $line
    puts $early_target $line
  }
  close $source
  close $late_target
  close $early_target
}

# the delay arcs of the early model, by pin
proc early_arcs {file} {
  set arcs {}
  set pin ""
  set group ""
  set source [open $file r]
  while {[gets $source line] >= 0} {
    if {[regexp {^    pin\("(.*)"\) \{$} $line -> pin]} continue
    if {$pin eq ""} continue
    if {$line eq "    \}"} {
      set pin ""
    } elseif {$line eq "      timing() \{"} {
      set group "$line\n"
    } elseif {$group ne ""} {
      append group "$line\n"
      if {$line eq "      \}"} {
        if {[regsub {(\n *timing_type : (rising_edge|falling_edge|combinational);\n)} $group "\\1        sdf_cond : \"early\";\n" group]} {
          dict append arcs $pin $group
        }
        set group ""
      }
    }
  }
  close $source
  return $arcs
}

# the late model with the early delay arcs beside its own: a timer takes the larger of two parallel arcs for
# setup and the smaller for hold, and write_timing_model keeps only the late delay of an arc. The early arcs
# carry an sdf_cond of their own, as the Liberty reader keeps only the first of two arcs that are alike. The
# supply pins are left to the LEF, and the setup margins of latency-free bounds are set as given.
proc merge_models {late early out comment supplies margins} {
  set arcs [early_arcs $early]
  set source [open $late r]
  set target [open $out w]
  set pin ""
  set skip 0
  set constraint ""
  set setup 0
  set merged 0
  set patched 0
  while {[gets $source line] >= 0} {
    if {[regexp {^  comment +: } $line]} { set line "  comment : \"$comment\";" }
    if {[regexp {^    pin\("(.*)"\) \{$} $line -> pin]} {
      set skip [expr {$pin in $supplies}]
    } elseif {$pin ne "" && $line eq "    \}"} {
      if {[dict exists $arcs $pin] && !$skip} {
        puts -nonewline $target [dict get $arcs $pin]
        incr merged
      }
      set pin ""
      if {$skip} {
        set skip 0
        continue
      }
    }
    if {$skip} continue
    if {[dict exists $margins $pin]} {
      if {[regexp {^        timing_type : setup_(rising|falling);} $line]} { set setup 1 }
      if {$line eq "      \}"} { set setup 0 }
      if {$setup && [regexp {^        (rise|fall)_constraint\(scalar\) \{} $line -> constraint]} {}
      if {$setup && [regexp {^( *values\(")[^"]*("\);)$} $line -> head tail]} {
        set line "$head[format %.5f [dict get $margins $pin $constraint]]$tail"
        incr patched
      }
    }
    puts $target $line
  }
  close $source
  close $target
  foreach supply $supplies { dict unset arcs $supply }
  if {$merged != [dict size $arcs]} {
    error "early arcs merged on $merged pins, the early model has them on [dict size $arcs]"
  }
  if {[dict size $margins] && !$patched} { error "no setup arc found for the ports [dict keys $margins]" }
}

# obstructions over the whole outline on M1 to M7, less each pin and supply strap bloated by one pitch of its
# layer: write_abstract_lef -bloat_occupied_layers covers the pins too and stops short of the outline
proc abstract_lef {raw out} {
  set tech [ord::get_db_tech]
  set tech_units [$tech getDbUnitsPerMicron]
  set source [open $raw r]
  set lines [split [read $source] "\n"]
  close $source

  set pins {}
  set layer ""
  set in_pin 0
  foreach line $lines {
    if {[regexp {^  SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> width height]} continue
    if {[regexp {^  PIN } $line]} { set in_pin 1 }
    if {[regexp {^  END } $line]} { set in_pin 0 }
    if {!$in_pin} continue
    if {[regexp {LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      dict lappend pins $layer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }]
    }
  }

  set target [open $out w]
  puts $target "# generated by flow/views.tcl from the routed database"
  set in_obs 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obs 1
      puts $target $line
      foreach name {M1 M2 M3 M4 M5 M6 M7} {
        set pitch [expr {round([[$tech findLayer $name] getPitch] * 1000.0 / $tech_units)}]
        set shape [odb::newSetFromRect 0 0 [expr {round($width * 1000)}] [expr {round($height * 1000)}]]
        if {[dict exists $pins $name]} {
          foreach rect [dict get $pins $name] {
            lassign $rect x0 y0 x1 y1
            set shape [odb::subtractSet $shape [odb::newSetFromRect [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]]
          }
        }
        puts $target "    LAYER $name ;"
        foreach rect [odb::getRectangles $shape] {
          puts $target [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { expr {$value / 1000.0} }]]
        }
      }
      continue
    }
    if {$in_obs} {
      if {$line eq "  END"} {
        set in_obs 0
        puts $target $line
      }
      continue
    }
    puts $target $line
  }
  close $target
}

proc reached {pin edge} {
  return [expr {[get_property $pin arrival_min_$edge] ne "INF" && [get_property $pin arrival_max_$edge] ne "-INF"}]
}

# the register clock pins of a clock, each with its active edge; the memories and the clock gates are no sinks of
# the tree. A clock that reaches a register inverted stops the stage, as the rise at its pin would be half a
# period late.
proc clock_sinks {clock} {
  set sinks {}
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      set instance [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} continue
      set gate 0
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        if {[llength [get_property $output clocks]]} { set gate 1 }
      }
      if {$gate} continue
      # a register that the clock does not reach in this mode has no arrival and is left out
      if {![reached $pin $edge]} continue
      if {[reached $pin rise] && [reached $pin fall] && [get_property $pin arrival_max_rise] >= [get_property $pin arrival_max_fall]} {
        error "[get_full_name $pin] receives [get_name $clock] inverted"
      }
      dict set sinks [get_full_name $pin] [list $pin $edge]
    }
  }
  return $sinks
}

# early and late arrival of a clock edge at a pin, from the clock's edge at its source, in ps
proc edge_arrivals {pin clock edge} {
  set offset [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  return [list [expr {[get_property $pin arrival_min_$edge] - $offset}] [expr {[get_property $pin arrival_max_$edge] - $offset}]]
}

# the register that sign-off's port budgets count from: of the sinks, the one whose rising arrival, midway between
# early and late, lies nearest the mean of all sinks' active edges (ties to the first name)
proc reference_register {clock} {
  set sinks [clock_sinks $clock]
  if {![dict size $sinks]} { error "[get_name $clock] reaches no register" }
  set total 0.0
  dict for {name sink} $sinks {
    lassign $sink pin edge
    set total [expr {$total + [tcl::mathop::+ {*}[edge_arrivals $pin $clock $edge]] / 2.0}]
  }
  set mean [expr {$total / [dict size $sinks]}]
  set ranked {}
  dict for {name sink} $sinks {
    if {![reached [lindex $sink 0] rise]} continue
    set middle [expr {[tcl::mathop::+ {*}[edge_arrivals [lindex $sink 0] $clock rise]] / 2.0}]
    lappend ranked [list [expr {abs($middle - $mean)}] $name [lindex $sink 0]]
  }
  if {![llength $ranked]} { error "[get_name $clock] reaches no register with a rising edge" }
  set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts "[get_name $clock]: [dict size $sinks] registers, mean arrival [format %.3f $mean] ps, reference [lindex $chosen 1]"
  return [lindex $chosen 2]
}

proc dedent {text} {
  set lines [split [string trimright $text] \n]
  while {[llength $lines] && [string trim [lindex $lines 0]] eq ""} { set lines [lrange $lines 1 end] }
  set indent 1000
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    regexp {^ *} $line lead
    set indent [expr {min($indent, [string length $lead])}]
  }
  return [lmap line $lines { string range $line $indent end }]
}

# the sign-off constraints of a mode for one corner, loadable without the sign-off installation: clocks
# propagated, the port budgets counted from the reference registers' arrivals as numbers, and the aging of the
# corner's role written out. Anything else that depends on the session stops the stage.
proc handoff_constraints {source_file target header role corner references} {
  set source [open $source_file r]
  set lines [split [read $source] \n]
  close $source
  if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

  set out [list $header]
  set budgets {}
  set command ""
  foreach line $lines {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend out $line
      continue
    }
    append command $line \n
    if {![info complete $command]} continue
    set text [string trimright $command \n]
    set command ""

    if {[regexp {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{(.*)\}$} $text -> body]} {
      lappend out {*}[dedent $body]
    } elseif {[regexp {^source \S*/sdc.tcl$} $text]} {
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text -> variable clock]} {
      if {![dict exists $references $clock]} { error "no reference register for $clock" }
      lassign [dict get $references $clock] pin early late
      dict set budgets $variable [list $clock $early $late]
      lappend out "# the budgets of $clock count from [get_full_name $pin], the register nearest its mean arrival,"
      lappend out "# reached [format %.3f $early] ps early and [format %.3f $late] ps late"
    } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (\S.*)$} $text -> name variable side value rest]} {
      if {![dict exists $budgets $variable]} { error "$variable is no clock reference: $text" }
      lassign [dict get $budgets $variable] clock early late
      # the timer takes a reference pin's late arrival for a maximum delay and its early arrival for a minimum
      # delay, for outputs as for inputs; the numbers keep the signed-off slacks
      set arrival [expr {$side eq "max" ? $late : $early}]
      set delay [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      lappend out "$name -clock $clock -$side [format %.3f $delay] $rest"
    } elseif {[regexp {^switch -- \$::env\(SIGNOFF_ROLE\) } $text]} {
      set branches [lindex $text 3]
      if {![dict exists $branches $role]} { error "no branch for the $role role" }
      set body [dedent [dict get $branches $role]]
      if {[llength $body]} {
        lappend out {*}$body
      } else {
        lappend out "# none at $corner"
      }
    } elseif {[regexp {::env|\{\*\}|at_mean_arrival|mean_clock_arrival|clock_tree_built|SIGNOFF_|^source } $text]} {
      error "not carried into the hand-off constraints: $text"
    } else {
      lappend out $text
    }
  }

  set target_file [open $target w]
  puts $target_file [join $out \n]
  close $target_file
}

switch -- $view_task {
  physical {
    load_stage $build/6_final.odb func 1
    set physical {TAPCELL_ASAP7_75t_L}
    foreach vt {L SL} {
      foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend physical ${cell}_ASAP7_75t_$vt }
    }
    write_verilog -remove_cells $physical $build/views/$design.v
    write_verilog -include_pwr_gnd $build/views/${design}_power.v
    write_def $build/6_final.def

    foreach name {clk_core clk_reg} { [[ord::get_db_block] findBTerm $name] setSigType CLOCK }
    write_abstract_lef -bloat_occupied_layers $build/views/${design}_raw.lef
    abstract_lef $build/views/${design}_raw.lef $build/views/$design.lef
    file delete $build/views/${design}_raw.lef
  }

  extract {
    # one set of extraction rules in the kit, as in finish.tcl
    load_stage $build/6_final.odb func 1
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/6_final_$::env(VIEW_CORNER).spef
  }

  model {
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    set name ${design}_${mode}_$corner
    set work $build/views/$name
    file mkdir $work

    # the output loads are left out, since the model sets them aside while its delays, annotated below, would
    # keep them
    set ::view_derates {}
    set ::view_max_delays {}
    rename set_load sdc_set_load
    proc set_load {args} {}
    trace add execution set_timing_derate enter [list record_call view_derates]
    trace add execution set_max_delay enter [list record_call view_max_delays]
    load_stage $build/6_final.odb $mode 1 $corner
    trace remove execution set_timing_derate enter [list record_call view_derates]
    trace remove execution set_max_delay enter [list record_call view_max_delays]
    rename set_load {}
    rename sdc_set_load set_load
    read_spef $build/6_final_$corner.spef

    # write_timing_model sets the derates aside and counts each port's driving cell into every arc from that
    # port (set_drive 0 does not remove a driving cell once set): the derated delays are annotated instead, once
    # late and once early, without the drivers' delays, and the early model gives the arcs for hold
    set table [derate_table]
    set clocks [clock_drivers]
    set inputs {}
    foreach port [all_inputs] { dict set inputs [get_full_name $port] 1 }
    puts "derates: $table"
    puts "clock network: [dict size $clocks] sources and drivers"
    write_sdf -no_timestamp -no_version $work/nominal.sdf
    derate_sdf $work/nominal.sdf $work/late.sdf $work/early.sdf $table $clocks $inputs
    read_sdf $work/late.sdf
    write_timing_model -library_name $name $work/late.lib

    # a bound that ignores the clock latency holds the data path and the setup time alone, while the model
    # counts its setup margin from the clock edge at the pin: the margin is taken from the bound's slack instead
    set margins {}
    neutral_derates
    dict for {port bound} [latency_free_bounds] {
      foreach edge {rise fall} {
        dict set margins $port $edge [expr {$bound - [get_property [get_ports $port] slack_max_$edge]}]
      }
    }
    puts "latency-free setup margins: $margins"

    read_sdf $work/early.sdf
    write_timing_model -library_name $name $work/early.lib
    set supplies {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} { lappend supplies [$net getName] }
    }
    merge_models $work/late.lib $work/early.lib $build/views/$name.lib \
      "generated by flow/views.tcl from the routed database and its $corner parasitics, $mode mode, derates of the constraints applied" \
      $supplies $margins
    file delete -force $work
  }

  constraints {
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    set name ${design}_${mode}_$corner

    # parasitics ahead of the constraints, as sign-off reads them, so that the registers are ranked on them
    set ::clock_tree_built 1
    set ::corners [list $corner]
    read_kit
    read_db $build/6_final.odb
    read_spef $build/6_final_$corner.spef
    set ::view_derates {}
    trace add execution set_timing_derate enter [list record_call view_derates]
    read_constraints $mode
    trace remove execution set_timing_derate enter [list record_call view_derates]

    # sign-off ranks the registers before the constraints' derates are set, and then times the ports from the
    # derated arrivals of the register it chose
    unset_timing_derate
    set chosen {}
    foreach clock [all_clocks] { dict set chosen [get_name $clock] [reference_register $clock] }
    foreach call $::view_derates { set_timing_derate {*}$call }
    set references {}
    dict for {clock pin} $chosen {
      dict set references $clock [list $pin {*}[edge_arrivals $pin [get_clocks $clock] rise]]
    }
    puts "references: $references"

    handoff_constraints $flow_dir/${design}_$mode.sdc $build/views/$name.sdc \
      "# generated by flow/views.tcl from flow/${design}_$mode.sdc on the final layout with its $corner parasitics" \
      [dict get $corner_role $corner] $corner $references

    # each port's slack under the sign-off constraints, for the check of the hand-off constraints
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
    }
    file mkdir $build/reports
    set out [open $build/reports/${name}_ports.tsv w]
    foreach port [concat [all_inputs] [all_outputs]] {
      set port_name [get_full_name $port]
      if {$port_name in $clock_ports} continue
      puts $out "$port_name\t[get_property $port direction]\t[get_property $port slack_max]\t[get_property $port slack_min]"
    }
    close $out
  }

  default {
    error "VIEW_TASK $view_task is none of physical, extract, model, constraints"
  }
}
