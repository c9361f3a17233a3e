set design duxbury_pbc
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $build/lib
set flow_dir [file dirname [info script]]
set threads $::env(NUM_THREADS)
# the clock tree (Makefile: CLOCK_TREE), fishbone or builder
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : "fishbone"}]

set_thread_count $threads

# grades and corners; a session holds one corner, since repair with both loaded ran a hundred times slower
set vt_tags {L SL}
set corners {SS}
set corner_role [dict create SS slow FF fast]
set macro_cells {fakeram7_128x64 fakeram7_256x32 fakeram7_256x34}

proc corner_libs {corner} {
  global libdir vt_tags macro_cells
  set files {}
  foreach vt $vt_tags {
    foreach group {AO OA SIMPLE} {
      lappend files $libdir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib
    }
    lappend files $libdir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib
    lappend files $libdir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  # the port driver of the constraints is a regular-Vt buffer
  lappend files $libdir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib
  foreach cell $macro_cells {
    lappend files $libdir/${cell}_$corner.lib
  }
  return $files
}

proc read_kit {} {
  global platform vt_tags macro_cells corners
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach cell $macro_cells {
    read_lef $platform/lef/$cell.lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# cells the tools may not choose
proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_R}]
}

proc set_rc {} {
  global platform
  source $platform/setRC.tcl
  # clock wires run on M5 and above, a third of the platform's clock resistance
  set_wire_rc -clock -layer M5
}

# timing context, the same variables that sign-off passes
proc read_constraints {mode} {
  global flow_dir corners design corner_role
  set role [dict get $corner_role [lindex $corners 0]]
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $corners
  set ::SIGNOFF_ROLE $role
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corners
  set ::env(SIGNOFF_ROLE) $role
  read_sdc $flow_dir/${design}_$mode.sdc
}

proc load_stage {odb mode {tree_built 0} {corner SS}} {
  set ::clock_tree_built $tree_built
  set ::corners [list $corner]
  read_kit
  read_db $odb
  set_flow_dont_use
  set_rc
  read_constraints $mode
}

# hold repair with scan shift and test mode free, so that the chains and the gated registers of shift mode are repaired too
proc free_test_inputs {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}

proc hold_test_inputs {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

proc report_stage {name} {
  global build
  set rpt $build/reports/$name.rpt
  file mkdir [file dirname $rpt]
  report_worst_slack -max > $rpt
  report_worst_slack -min >> $rpt
  report_tns >> $rpt
  report_checks -path_delay max -group_path_count 20 -format end >> $rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt
  report_design_area >> $rpt
  puts "stage $name: wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps, whs [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  report_design_area
}

# cell outlines by region, for the placement picture
proc write_outlines {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  set die [$block getDieArea]
  puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $out "region:[$region getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$inst getGroup] ne "NULL"} {
      set kind [[$inst getGroup] getName]
    } elseif {[string match TAPCELL* [$master getName]] || [$master isFiller]} {
      continue
    } else {
      set kind other
    }
    set box [$inst getBBox]
    puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  close $out
}

# buffer tree of fanout 20 over the pins, each buffer at the centre of its loads when their locations are given.
# BUFx4 leaves reached 91 ps at the slow corner with global-route parasitics, and repair_design left them,
# since case analysis holds the scan enable constant in functional mode: the tree is built of BUFx6f.
proc enable_tree {root pins {locations {}} {prefix scan_enable}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set fanout 20
  set level 0
  while {[llength $pins] > $fanout} {
    set inputs {}
    set next_locations {}
    for {set i 0} {$i < [llength $pins]} {incr i $fanout} {
      set group [lrange $pins $i [expr {$i + $fanout - 1}]]
      set name "${prefix}_${level}_[expr {$i / $fanout}]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_y]
      [$buffer findITerm Y] connect $net
      foreach iterm $group { $iterm connect $net }
      if {[llength $locations]} {
        set xs 0
        set ys 0
        foreach location [lrange $locations $i [expr {$i + $fanout - 1}]] {
          incr xs [lindex $location 0]
          incr ys [lindex $location 1]
        }
        set location [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        lappend next_locations $location
      }
      lappend inputs [$buffer findITerm A]
    }
    set pins $inputs
    set locations $next_locations
    incr level
  }
  foreach iterm $pins { $iterm connect $root }
}


# pins in rows west to east and back, so that a run of them lies together
proc by_rows {iterms} {
  set pitch [expr {5.4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set row [expr {int($y / $pitch)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm [list $x $y]]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
}

# location trees on the nets of high fanout, ahead of repair; clock nets are left to the tree builder
proc fanout_trees {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $limit + 1} continue
    set loads {}
    set skip 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { set skip 1 }
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} { set skip 1 }
      lappend loads $iterm
    }
    if {$skip} continue
    set keyed [by_rows $loads]
    foreach iterm $loads { $iterm disconnect }
    enable_tree $net [lmap entry $keyed {lindex $entry 2}] [lmap entry $keyed {lindex $entry 3}] "fanout_${count}"
    incr count
  }
  puts "fanout trees: $count nets"
}

# repair runs on one thread: its many small timing updates stalled for minutes in the thread pool on a busy machine
proc one_thread {body} {
  global threads
  set_thread_count 1
  uplevel 1 $body
  set_thread_count $threads
}

# cells that the flow adds join the region they stand in, since legalization keeps other cells out of regions
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName]]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
    lassign [$inst getLocation] x y
    set region ""
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 name
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set region $name
        break
      }
    }
    # a buffer over a memory has no row under it: it goes to the nearest region
    if {$region eq ""} {
      set over 0
      foreach m $macros {
        if {$x >= [$m xMin] && $x < [$m xMax] && $y >= [$m yMin] && $y < [$m yMax]} { set over 1 }
      }
      if {$over} {
        set best -1
        foreach box $boxes {
          lassign $box x0 y0 x1 y1 name
          set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
          set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
          if {$best < 0 || $dx + $dy < $best} {
            set best [expr {$dx + $dy}]
            set region $name
          }
        }
      }
    }
    if {$region ne ""} {
      [$block findGroup $region] addInst $inst
      incr joined
    }
  }
  puts "regions: $joined added cells joined"
}
