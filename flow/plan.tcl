set utilization 0.52
set aspect 5.0
set region_density 0.65
set core_margin 1.08
set row_height 0.27
set site_width 0.054
set pair_channel 6.48
set pair_gap 1.08
set region_gap 0.54
set macro_halo 2.0

# outline fixed at RTL freeze, core width and height in um: 18,132.9 um2 of synthesized cells and macros
# of the frozen RTL at 52%, aspect 5:1
set fixed_core {416.664 83.7}

# placement regions west to east, each with its instances' name patterns
set region_members {
  west      {u_regs.* u_frame_ctrl.* u_sync_core.* u_sync_reg.*}
  intake    {u_intake.*}
  strip     {u_strip_builder.*}
  coder     {u_ref_coder.*}
  window    {u_vertex_window.*}
  assembler {u_block_assembler.*}
  boxes     {}
  writer    {u_block_writer.*}
  queue     {}
  master    {u_axi_master.*}
  tiles     {u_tile_writer.*}
}

# the box store of the assembler sits beside the tile list writer
set box_store_patterns {u_block_assembler.box_q* u_block_assembler.g_box_buf*}

# the vertex ring's write queue sits under the assembler's vertex memories (region queue): its registers,
# the cells that drive those memories' inputs, and the logic whose every load is one of them
set queue_register_patterns {u_block_assembler.pend_data*}
set queue_memory_pattern {u_block_assembler.g_mem*.u_vertex_*}

# macro pairs west to east in data-flow order
set macro_order {
  {u_vertex_window.* fakeram7_128x64}
  {u_block_assembler.* fakeram7_128x64}
  {u_block_assembler.* fakeram7_256x32}
  {u_tile_writer.* fakeram7_256x34}
}

proc um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000.0) / 1000.0}]
}

proc pattern_region {name} {
  global region_members box_store_patterns
  foreach pattern $box_store_patterns {
    if {[string match $pattern $name]} { return boxes }
  }
  dict for {region patterns} $region_members {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $region }
    }
  }
  return ""
}

# region of every instance by name; logic fed only by the box store joins it: the table's read mux in the
# assembler, and the tile writer's coverage compares, whose 2,048-bit input otherwise crossed from the box
# store to the tile writer and overflowed the horizontal layers there at global routing (congestion report
# of the first routing trial); broadcast nets of more than 64 loads do not count as inputs
proc assign_regions {} {
  global inst_regions
  set block [ord::get_db_block]
  set inst_regions {}
  foreach inst [$block getInsts] {
    dict set inst_regions [$inst getName] [pattern_region [$inst getName]]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict get $inst_regions $name] ni {assembler tiles} || [[$inst getMaster] isSequential]} continue
      set from_boxes 0
      set from_others 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} continue
          if {[dict get $inst_regions [[$other getInst] getName]] eq "boxes"} { incr from_boxes } else { incr from_others }
        }
      }
      if {$from_boxes > 0 && $from_others == 0} {
        dict set inst_regions $name boxes
        incr moved
      }
    }
    if {$moved == 0} break
  }
  set boxes 0
  dict for {name region} $inst_regions { if {$region eq "boxes"} { incr boxes } }
  puts "regions: $boxes instances in the box store's region"

  # The vertex ring's write queue joins the region under the assembler's vertex memories. In run ring_1
  # the queue's 256 registers, its selects into the memories' write data and their repair buffers stood in
  # the assembler region's corner nearest the memories' pins (x 120 to 130, y 50 to 60 um, 75 um2 of cells
  # in 100 um2), where detailed routing stopped at 484 violations, 461 of them in that square, while the
  # rows under the memories (x 130 to 228, y 41 to 61 um) held 10% of their area.
  global queue_register_patterns queue_memory_pattern
  set queue [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $inst_regions $name] ne "assembler"} continue
    foreach pattern $queue_register_patterns {
      if {[string match $pattern $name]} { dict set queue $name 1 }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $queue_memory_pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [[$other getInst] getName]
        if {[dict get $inst_regions $driver] eq "assembler"} { dict set queue $driver 1 }
      }
    }
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $queue $name] || [dict get $inst_regions $name] ne "assembler" || [[$inst getMaster] isSequential]} continue
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]] > 0} { incr outside }
        foreach other [[$iterm getNet] getITerms] {
          if {![$other isInputSignal]} continue
          incr loads
          set load [$other getInst]
          if {[dict exists $queue [$load getName]]} continue
          if {[[$load getMaster] isBlock] && [string match $queue_memory_pattern [$load getName]]} continue
          incr outside
        }
      }
      if {$loads > 0 && $outside == 0} {
        dict set queue $name 1
        incr moved
      }
    }
    if {$moved == 0} break
  }
  dict for {name -} $queue { dict set inst_regions $name queue }
  puts "regions: [dict size $queue] instances in the vertex write queue's region"
}

proc inst_region {name} {
  global inst_regions
  return [dict get $inst_regions $name]
}

# synthesized area by region, in um2
# computed once: the plan is tried at several densities
proc region_areas {} {
  global region_members region_area_cache
  if {[info exists region_area_cache]} { return $region_area_cache }
  assign_regions
  set block [ord::get_db_block]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set areas {}
  dict for {region patterns} $region_members { dict set areas $region 0.0 }
  dict set areas "" 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set areas [inst_region [$inst getName]] [expr {[dict get $areas [inst_region [$inst getName]]] + $area}]
  }
  set region_area_cache $areas
  return $areas
}

proc macro_groups {} {
  global macro_order
  set block [ord::get_db_block]
  set groups {}
  foreach entry $macro_order {
    lassign $entry pattern cell
    set names {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $cell && [string match $pattern [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    lappend groups [lsort -dictionary $names]
  }
  return $groups
}

proc master_size {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc group_span {names} {
  global pair_channel pair_gap
  set block [ord::get_db_block]
  set width 0.0
  set count 0
  foreach name $names {
    lassign [master_size [[[$block findInst $name] getMaster] getName]] w h
    set width [expr {$width + $w}]
    incr count
  }
  set pairs [expr {($count + 1) / 2}]
  return [expr {$width + $pairs * $pair_channel + ($pairs - 1) * $pair_gap}]
}

proc plan_outline {} {
  global utilization aspect fixed_core row_height site_width
  if {[llength $fixed_core] == 2} { return $fixed_core }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set area [expr {$total / $utilization}]
  set height [snap [expr {sqrt($area / $aspect)}] [expr {2 * $row_height}]]
  set width [snap [expr {$area / $height}] $site_width]
  puts "outline: cells and macros [format %.1f $total] um2, core [format %.3f $width] x [format %.3f $height] um"
  return [list $width $height]
}

# clearance under the macro row over an x range
proc clearance {x0 x1 height macros} {
  global macro_halo
  set tallest 0.0
  foreach macro $macros {
    lassign $macro name mx my orient w h
    if {$mx < $x1 && $mx + $w > $x0} { set tallest [expr {max($tallest, $h)}] }
  }
  return [expr {$height - $tallest - ($tallest > 0 ? $macro_halo : 0)}]
}

# macros in pairs, pin edges facing a shared channel and the control pins to the south
proc place_group {names start y1} {
  global pair_channel pair_gap
  set placed {}
  set x $start
  set index 0
  foreach name $names {
    lassign [master_size [[[[ord::get_db_block] findInst $name] getMaster] getName]] w h
    set orient [expr {$index % 2 == 0 ? "R180" : "MX"}]
    lappend placed [list $name $x [expr {$y1 - $h}] $orient $w $h]
    set x [expr {$x + $w + ($index % 2 == 0 ? $pair_channel : $pair_gap)}]
    incr index
  }
  return $placed
}

# regions and macro sites from the areas of the cells to be placed; x0 y0 are the core's lower left corner
proc plan_layout {x0 y0 width height} {
  global region_density region_gap pair_gap macro_halo site_width queue_memory_pattern
  set areas [region_areas]
  set x1 [expr {$x0 + $width}]
  set y1 [expr {$y0 + $height}]
  set regions {}

  # full-height slices west of the macro row
  set x $x0
  foreach region {west intake strip coder} {
    set w [snap [expr {[dict get $areas $region] / ($region_density * $height)}] $site_width]
    dict set regions $region [list $x $y0 [expr {$x + $w}] $y1]
    set x [expr {$x + $w + $region_gap}]
  }
  set row_start [snap [expr {$x - $region_gap + $macro_halo + $site_width}] $site_width]

  set groups [macro_groups]
  set spans [lmap names $groups {group_span $names}]
  set heights [lmap names $groups {lindex [master_size [[[[ord::get_db_block] findInst [lindex $names 0]] getMaster] getName]] 1}]
  if {$row_start + [tcl::mathop::+ {*}$spans] + 3 * $pair_gap > $x1} {
    error "plan: the macro row does not fit east of the front units"
  }

  # units under the macro row west to east, sized at the clearance of the macros above them
  # the write master and the box store share one slot, the master to the south
  set band {window assembler writer side tiles}
  dict set areas side [expr {[dict get $areas master] + [dict get $areas boxes]}]
  set macros {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set x $row_start
    foreach region $band {
      if {[dict get $areas $region] <= 0} continue
      if {$pass == 0} {
        # first guess: short memories over the window and assembler, none over the write master
        set tallest [expr {$region in {window assembler} ? [lindex $heights 0] : [tcl::mathfunc::max {*}$heights]}]
        set h [expr {$region eq "side" ? $height : $height - $tallest - $macro_halo}]
      } else {
        lassign [dict get $regions $region] rx0 - rx1 -
        set h [clearance $rx0 $rx1 $height $macros]
      }
      # the assembler's width counts its write queue too, so that the units' boundary stays under the
      # window memories' pin channel: with the queue's area taken from it, the boundary moved 5.4 um west
      # under a window memory, and the first global route of run ring_3 ended with 2,347 gcells over,
      # all between x 114 and 126 um, for about as many crossing nets as ring_1 routed without overflow
      # across the channel at x 128 um
      set sized [dict get $areas $region]
      if {$region eq "assembler"} { set sized [expr {$sized + [dict get $areas queue]}] }
      set w [snap [expr {$sized / ($region_density * $h)}] $site_width]
      puts [format "plan pass %d: %-9s x %7.2f width %6.2f height %5.2f" $pass $region $x $w $h]
      dict set regions $region [list $x $y0 [expr {$x + $w}] [expr {$y0 + floor($h / 0.27) * 0.27}]]
      set x [expr {$x + $w + $region_gap}]
    }
    set spare [expr {max(0.0, $x1 + $region_gap - $x)}]
    set short [expr {$x - $region_gap - $x1}]

    # spread the spare width between the units, the tile list writer flush east
    set count 0
    foreach region $band {
      if {[dict get $areas $region] > 0} { incr count }
    }
    set step [expr {floor($spare / ($count - 1) / $site_width) * $site_width}]
    set shift 0.0
    foreach region $band {
      if {[dict get $areas $region] <= 0} continue
      lassign [dict get $regions $region] rx0 ry0 rx1 ry1
      dict set regions $region [list [expr {$rx0 + $shift}] $ry0 [expr {$rx1 + $shift}] $ry1]
      set shift [expr {$shift + $step}]
    }

    # each macro group above its unit, in order and inside the core
    # the tail pointers flush east over the tile list writer
    set anchors [list [lindex [dict get $regions window] 0] [lindex [dict get $regions assembler] 0] \
      [lindex [dict get $regions writer] 0] [expr {$x1 - [lindex $spans 3]}]]
    set starts {}
    set limit $row_start
    foreach names $groups span $spans anchor $anchors {
      lappend starts [expr {max($limit, $anchor)}]
      set limit [expr {[lindex $starts end] + $span + $pair_gap}]
    }
    set overflow [expr {$limit - $pair_gap - $x1}]
    if {$overflow > 0} {
      for {set i [expr {[llength $starts] - 1}]} {$i >= 0} {incr i -1} {
        set end [expr {$i == [llength $starts] - 1 ? $x1 : [lindex $starts [expr {$i + 1}]] - $pair_gap}]
        lset starts $i [expr {min([lindex $starts $i], $end - [lindex $spans $i])}]
      }
    }
    puts "plan pass $pass: macro groups at [lmap start $starts {format %.2f $start}], short [format %.1f $short]"
    set macros {}
    foreach names $groups start $starts {
      lappend macros {*}[place_group $names [expr {floor($start / $site_width) * $site_width}] $y1]
    }
  }

  if {$short > 0} { error "plan: the units under the macro row need [format %.1f $short] um more width" }
  lassign [dict get $regions side] sx0 sy0 sx1 sy1
  set sy1 [expr {min($sy1, $y0 + floor([clearance $sx0 $sx1 $height $macros] / 0.27) * 0.27)}]
  set split [expr {$sy0 + floor(($sy1 - $sy0) * [dict get $areas master] / [dict get $areas side] / 0.27) * 0.27}]
  dict set regions master [list $sx0 $sy0 $sx1 $split]
  if {[dict get $areas boxes] > 0} {
    dict set regions boxes [list $sx0 [expr {$split + $region_gap}] $sx1 $sy1]
  }
  dict unset regions side
  # the write queue under the assembler's vertex memories, from the block writer's west edge to the group's
  # east end, between the block writer's top and the memories' halo
  if {[dict get $areas queue] > 0} {
    lassign [dict get $regions writer] wx0 wy0 wx1 wy1
    set wy1 [expr {min($wy1, $y0 + floor([clearance $wx0 $wx1 $height $macros] / 0.27) * 0.27)}]
    set qx1 $wx0
    foreach macro $macros {
      lassign $macro name mx my orient w h
      if {[string match $queue_memory_pattern $name]} { set qx1 [expr {max($qx1, $mx + $w)}] }
    }
    set qx1 [expr {floor($qx1 / $site_width) * $site_width}]
    set qy0 [expr {$wy1 + $region_gap}]
    set qy1 [expr {$y0 + floor([clearance $wx0 $qx1 $height $macros] / 0.27) * 0.27}]
    if {$qx1 <= $wx0 || $qy1 <= $qy0} { error "plan: no room for the write queue under the assembler's memories" }
    dict set regions queue [list $wx0 $qy0 $qx1 $qy1]
  }
  set band [list window assembler writer queue master boxes tiles]
  set plan [dict create regions {} macros [lmap macro $macros {lrange $macro 0 3}]]
  foreach region [concat {west intake strip coder} $band] {
    if {![dict exists $regions $region]} continue
    set box [dict get $regions $region]
    dict set plan regions $region $box
    lassign $box rx0 ry0 rx1 ry1
    set ry1 [expr {min($ry1, $y0 + floor([clearance $rx0 $rx1 $height $macros] / 0.27) * 0.27)}]
    set box [list $rx0 $ry0 $rx1 $ry1]
    dict set plan regions $region $box
    set density [expr {[dict get $areas $region] / (($rx1 - $rx0) * ($ry1 - $ry0))}]
    if {$density > $region_density + 0.01} { error "plan: region $region at density [format %.2f $density]" }
    puts [format "region %-10s %8.3f %8.3f %8.3f %8.3f  area %8.1f  density %.2f" $region {*}$box [dict get $areas $region] $density]
  }
  puts [format "unassigned cells: area %.1f um2" [dict get $areas ""]]
  return $plan
}
