# Clock tree procedures of the flow.
#
# build_fishbone: the clock tree of the physical plan, built by script in place of the tree builder
# (make CLOCK_TREE=fishbone). From the clock port an express line of repeaters runs along one row near the
# core's horizontal centre line; it carries only the drivers of the trunk segments, which drive the rib
# drivers along the same row. Ribs cross the trunk at a fixed pitch, each cut north and south of it into
# runs, one rib driver under the trunk for each run. The leaf drivers (a buffer for registers without a
# clock gate, the clock gate itself for gated registers) stand on their rib's x at the height of their
# cluster. Every register is then three cells below its trunk segment: rib driver, leaf driver,
# register. A clock gate whose registers do not fit one cluster is cloned, one gate a cluster, each with
# the enable and test enable of the original.
#
# With feed centre the express line runs unloaded to the middle of the trunk and branches there into two
# branch drivers, so that paths between the two ends share more of their clock paths (trial, run fish_t8).
# With feed core the middle is the core's, and the line takes the cells that the placement stage fixed
# (fishbone_express).
#
# balance_segments: delay buffers ahead of the early trunk segments.
# balance_memories: delay buffers ahead of early memory clock buffers.
# size_clock_drivers: the slew sizing of clock buffers and clock gates, for either tree.

proc fb_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "fishbone: no master $name" }
  return $master
}

proc fb_inst {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    if {[$inst getPlacementStatus] ne "FIRM"} { error "fishbone: $name exists and is not a placed skeleton cell" }
    return $inst
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "fishbone: could not create $name" }
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc fb_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "fishbone: could not create net $name" }
  $net setSigType CLOCK
  return $net
}

# items are {iterm x y} in um; split along the longer side into groups of at most max items and at
# most span um across, the groups as equal in size as the count allows
proc fb_bisect {items max span} {
  set count [llength $items]
  if {$count <= 1} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $max && max($width, $height) <= $span} { return [list $items] }
  set groups [expr {max(2, int(ceil($count / double($max))))}]
  set cut [expr {max(1, int(round($count * floor($groups / 2.0) / $groups)))}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  return [concat [fb_bisect [lrange $sorted 0 [expr {$cut - 1}]] $max $span] \
    [fb_bisect [lrange $sorted $cut end] $max $span]]
}

proc fb_centroid {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  set n [llength $items]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc fb_pin_item {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# the rib nearest to x
proc fb_rib {x positions} {
  set best 0
  set index 0
  foreach position $positions {
    if {abs($position - $x) < abs([lindex $positions $best] - $x)} { set best $index }
    incr index
  }
  return $best
}

# the x of the M7 supply straps, each as {x0 x1} in um
proc fb_m7_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        if {[$box getDY] < 10 * $dbu} continue
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
  return [lsort -unique $straps]
}

# Ribs stand every pitch um from west + offset. A rib that falls on an M7 supply strap or within clear um
# of one moves to the nearest free x: on the straps the router had taken such ribs down to M5 (run clean_6:
# 631 um of rib wire on M5, 27 ribs at 14.88 um against straps at 10.8 um).
proc fb_rib_positions {west east pitch offset clear} {
  set straps [fb_m7_straps]
  if {[llength $straps] == 0} { error "fishbone: no M7 supply straps found" }
  set positions {}
  for {set x [expr {$west + $offset + 0.5 * $pitch}]} {$x < $east} {set x [expr {$x + $pitch}]} {
    foreach strap $straps {
      lassign $strap x0 x1
      if {$x > $x0 - $clear && $x < $x1 + $clear} {
        set low [expr {$x0 - $clear}]
        set high [expr {$x1 + $clear}]
        set moved [expr {$x - $low < $high - $x ? $low : $high}]
        puts [format "fishbone: rib at %.2f um moves to %.2f um, off the strap at %.3f to %.3f um" $x $moved $x0 $x1]
        set x $moved
      }
    }
    lappend positions $x
  }
  return $positions
}

# The express line to the middle of the trunk: the pin buffer, the repeaters at most segment um apart and
# the two branch drivers, as {name x y} in um. Their places follow from the core and the clock pin alone,
# so the floorplan fixes them before placement (flow/place.tcl) and the tree takes them as they stand.
proc fishbone_express {clock trunk_y express_y segment} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west [expr {[$core xMin] / double($dbu)}]
  set east [expr {[$core xMax] / double($dbu)}]
  set site 0.054
  set width [expr {[[fb_master BUFx24_ASAP7_75t_L] getWidth] / double($dbu)}]
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} { error "fishbone: no port $clock" }
  lassign [$port getFirstPinLocation] found px py
  set start [expr {$west + $site * round((max($px / double($dbu), $west) + 0.5 - $west) / $site)}]
  set middle [expr {($west + $east) / 2.0}]
  set cells [list [list "clkbuf_fb_${clock}_trunk_pin" $start $trunk_y]]
  set pieces [expr {max(1, int(ceil(($middle - $start) / $segment - 1e-6)))}]
  set step [expr {($middle - $start) / double($pieces)}]
  for {set k 1} {$k < $pieces} {incr k} {
    set x [expr {$west + $site * round(($start + $k * $step - $west) / $site)}]
    lappend cells [list "clkbuf_fb_${clock}_express_$k" $x $express_y]
  }
  set gap [expr {2 * $site}]
  set x [expr {$west + $site * round(($middle - $gap - $width - $west) / $site)}]
  lappend cells [list "clkbuf_fb_${clock}_branch_west" $x $express_y]
  set x [expr {$west + $site * round(($middle + $gap - $west) / $site)}]
  lappend cells [list "clkbuf_fb_${clock}_branch_east" $x $express_y]
  return $cells
}

# the express line's cells, fixed and unconnected, each in the orientation of its row
proc place_fishbone_express {clock trunk_y express_y segment} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [fb_master BUFx24_ASAP7_75t_L]
  foreach cell [fishbone_express $clock $trunk_y $express_y $segment] {
    lassign $cell name x y
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "fishbone: could not create $name" }
    set cx [expr {int(round($x * $dbu))}]
    set cy [expr {int(round($y * $dbu))}]
    set orient ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $cy && [$box xMin] <= $cx && [$box xMax] >= $cx + [$master getWidth]} { set orient [$row getOrient] }
    }
    if {$orient eq ""} { error "fishbone: no row under $name at $x $y um" }
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus FIRM
    puts [format "express line: %s at %.3f %.3f um" $name $x $y]
  }
}

# Each leaf driver and clock gate stands with its clock input under its rib, so that the rib reaches it on
# M7 with a via stack and no jog on the lower layers (run clean_6: 1,374 um of non-leaf clock wire on M2 to
# M4 and 657 um on M5, 67.3% on M6 and M7). A unit takes the row nearest its cluster, or the nearest row
# above or below where its column is free and inside a row; the units are fixed there while the rest of
# the placement legalizes around them, then released. Rows of the trunks are left to the trunks.
proc place_fishbone_units {units keepout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  # taken: row y -> list of {x0 x1}
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
  }
  set placed 0
  set offsets {}
  foreach unit $units {
    lassign $unit inst pin rib_x cy
    if {[dict exists $::fishbone_columns [$inst getName]]} {
      set rib_x [expr {$rib_x + [dict get $::fishbone_columns [$inst getName]]}]
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    set mterm [$master findMTerm $pin]
    set pin_box [$mterm getBBox]
    set pin_dx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set want_y [expr {int(round($cy * $dbu)) - $height / 2}]
    set best ""
    foreach row $rows {
      lassign $row y x0 x1 orient site
      if {abs($y - $want_y) > 40 * $height} continue
      set skip 0
      foreach band $keepout {
        lassign $band b0 b1
        if {$y + $height > int(round($b0 * $dbu)) && $y < int(round($b1 * $dbu))} { set skip 1 }
      }
      if {$skip} continue
      set x [expr {$x0 + $site * int(round((round($rib_x * $dbu) - $pin_dx - $x0) / double($site)))}]
      if {$x < $x0 || $x + $width > $x1} continue
      set free 1
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          lassign $span s0 s1
          if {$x < $s1 && $x + $width > $s0} { set free 0; break }
        }
      }
      if {!$free} continue
      set cost [expr {abs($y - $want_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y $orient] }
    }
    if {$best eq ""} {
      puts "fishbone: no free place under the rib at [format %.2f $rib_x] um for [$inst getName]"
      continue
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    lappend offsets [expr {$cost / double($dbu)}]
    incr placed
  }
  set moved 0
  foreach offset $offsets {
    if {$offset > 0.01} { incr moved }
  }
  puts "fishbone units: $placed of [llength $units] under their ribs, $moved a row or more from their cluster, the farthest [format %.2f [tcl::mathfunc::max 0 {*}$offsets]] um"
  return $placed
}

# The cells on the trunk's segment nets (rib drivers, segment drivers, their delay buffers and the
# express line's repeaters) stand fixed before the legalization, each at the free place nearest to where
# the tree put it, counting distance along the row and across rows alike, on rows within span um of it
# that are clear of the M6 supply straps. These nets route on M6 and M7 alone, and a pin in a gcell under
# a strap, which has no M6 track left, cannot be reached: legalized with the other cells, 79 rib drivers
# went to the two rows under the strap below the trunk and the global route kept 183 gcells of M6
# overflow there (run clean_8). Held to the three trunk rows, the drivers' pins filled one gcell row,
# where the segment nets overlapped up to 11 deep against 6 tracks (run trunk_1); spread over the rows
# within 4 um, 30 M6 gcells stayed over against 183 (run spread_1, clean_8's placement).
proc place_fishbone_trunk {clock trunk_y {span 4.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  # the M6 straps' extents in y
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  if {[llength $straps] == 0} { error "fishbone: no M6 strap found" }
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set clear 1
    foreach strap $straps {
      lassign $strap s0 s1
      if {[$box yMin] < $s1 && [$box yMax] > $s0} { set clear 0 }
    }
    if {$clear} { dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]] }
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
  }
  set trunk [expr {int(round($trunk_y * $dbu))}]
  set reach [expr {int(round($span * $dbu))}]
  # the row each kind of cell belongs on, in rows from the trunk (the express line's cells: their own row)
  set kinds [list "clkbuf_fb_${clock}_segment_*" 1 "clkbuf_fb_${clock}_delay_*" 1 \
    "clkbuf_fb_${clock}_rib_*_north_*" 0 "clkbuf_fb_${clock}_rib_*_south_*" -1 \
    "clkbuf_fb_${clock}_express_*" own "clkbuf_fb_${clock}_branch_*" own]
  set fixed {}
  set worst 0.0
  set total 0.0
  foreach {pattern row_offset} $kinds {
    set cells {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || ![string match $pattern [$inst getName]]} continue
      lappend cells [list $inst {*}[$inst getLocation]]
    }
    foreach cell [lsort -integer -index 1 $cells] {
      lassign $cell inst want_x want_y
      if {$row_offset ne "own"} { set want_y [expr {$trunk + $row_offset * $height}] }
      set width [[$inst getMaster] getWidth]
      set best ""
      dict for {y row} $rows {
        if {abs($y - $want_y) > $reach} continue
        set dy [expr {abs($y - $want_y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        lassign $row x0 x1 orient site
        set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
        # the free stretches of the row, and in each the place nearest to want_x
        set free_from $x0
        foreach span [concat $spans [list [list $x1 $x1]]] {
          lassign $span s0 s1
          set lo [expr {$x0 + $site * int(ceil(($free_from - $x0) / double($site)))}]
          set hi [expr {$x0 + $site * int(floor(($s0 - $width - $x0) / double($site)))}]
          if {$hi >= $lo} {
            set x [expr {$x0 + $site * int(round(($want_x - $x0) / double($site)))}]
            set x [expr {min(max($x, $lo), $hi)}]
            set cost [expr {abs($x - $want_x) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y $orient] }
          }
          set free_from [expr {max($free_from, $s1)}]
        }
      }
      if {$best eq ""} { error "fishbone: no free place within $span um for [$inst getName]" }
      lassign $best cost x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      set worst [expr {max($worst, $cost / double($dbu))}]
      set total [expr {$total + $cost / double($dbu)}]
      lappend fixed $inst
    }
  }
  puts "fishbone $clock trunk: [llength $fixed] cells fixed on rows clear of the M6 straps, [format %.2f [expr {$total / max(1, [llength $fixed])}]] um from their places on the mean, the farthest [format %.2f $worst] um"
  return $fixed
}

# Builds the fishbone of one clock. trunk_y is the row of the trunk and of the rib drivers, pitch the
# rib pitch, offset the x offset of this clock's ribs, cluster and span the leaf clusters' size and width.
# Loads are counted in fF: rib runs up to rib_load, trunk segments up to trunk_load, wire at 0.2 fF/um.
proc build_fishbone {clock trunk_y pitch offset {cluster 16} {span 16.0} {rib_load 22.0} {trunk_load 34.0} {segment 90.0} {gate_cluster 20} {gate_span 20.0} {feed west} {express_y ""} {mirror {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west [expr {[$core xMin] / double($dbu)}]
  set east [expr {[$core xMax] / double($dbu)}]
  set rib_x [fb_rib_positions $west $east $pitch $offset 0.6]
  set ribs [llength $rib_x]
  set wire_cap 0.2

  set leaf_master [fb_master BUFx4_ASAP7_75t_L]
  set rib_master [fb_master BUFx12f_ASAP7_75t_L]
  set trunk_master [fb_master BUFx24_ASAP7_75t_L]
  set leaf_cap 0.53
  set gate_cap 2.13
  set rib_cap 2.26
  set trunk_cap 2.27

  set port [$block findBTerm $clock]
  if {$port eq "NULL"} { error "fishbone: no port $clock" }
  set root [$port getNet]
  set registers {}
  set gates {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      lappend gates $inst
    } elseif {[regexp {^(SDF|DFF|DLL)} $name]} {
      lappend registers [fb_pin_item $iterm]
    } else {
      error "fishbone: $clock drives [$inst getName] ($name), neither a register nor a clock gate"
    }
  }

  # units: {input-iterm x y cap} of every leaf driver, at its rib's x
  set units {}
  set leaves 0
  foreach group [fb_bisect $registers $cluster $span] {
    lassign [fb_centroid $group] cx cy
    set x [lindex $rib_x [fb_rib $cx $rib_x]]
    set name "clkbuf_fb_${clock}_leaf_$leaves"
    set inst [fb_inst $leaf_master $name $x $cy]
    lappend ::fishbone_units [list $inst A $x $cy]
    set net [fb_net "clknet_fb_${clock}_leaf_$leaves"]
    [$inst findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend units [list [$inst findITerm A] $x $cy $leaf_cap]
    incr leaves
  }

  set clones 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} { error "fishbone: clock gate [$gate getName] drives nothing" }
    set loads {}
    foreach iterm [$gclk getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [fb_pin_item $iterm] }
    }
    # the gated net is a clock net from here on, which the sizing and the router read
    $gclk setSigType CLOCK
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set first 1
    foreach group [fb_bisect $loads $gate_cluster $gate_span] {
      lassign [fb_centroid $group] cx cy
      set x [lindex $rib_x [fb_rib $cx $rib_x]]
      if {$first} {
        set inst $gate
        $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($cy * $dbu))}]
        $inst setPlacementStatus PLACED
        set first 0
      } else {
        set inst [fb_inst [$gate getMaster] "clkgate_fb_${clock}_clone_$clones" $x $cy]
        [$inst findITerm ENA] connect $enable
        [$inst findITerm SE] connect $test
        set net [fb_net "clknet_fb_${clock}_clone_$clones"]
        [$inst findITerm GCLK] connect $net
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      # a clock gate's output drive is weak: the first size follows its load
      set size [expr {[llength $group] <= 8 ? "ICGx2" : "ICGx3"}]
      $inst swapMaster [fb_master ${size}_ASAP7_75t_L]
      [$inst findITerm CLK] disconnect
      lappend units [list [$inst findITerm CLK] $x $cy $gate_cap]
      lappend ::fishbone_units [list $inst CLK $x $cy]
    }
  }

  # rib runs: each rib's units north and south of the trunk, nearest first, in runs up to the load limit
  set m7_straps [fb_m7_straps]
  set drivers {}
  set runs 0
  for {set r 0} {$r < $ribs} {incr r} {
    set x [lindex $rib_x $r]
    # the side of the rib away from its nearest M7 strap, where a busy side's extra columns go
    set away 1
    set nearest ""
    foreach strap $m7_straps {
      lassign $strap x0 x1
      set gap [expr {abs(($x0 + $x1) / 2.0 - $x)}]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
        set away [expr {($x0 + $x1) / 2.0 > $x ? -1 : 1}]
      }
    }
    foreach side {north south} {
      set mine {}
      foreach unit $units {
        lassign $unit iterm ux uy cap
        if {abs($ux - $x) > 1e-3} continue
        if {($side eq "north") != ($uy >= $trunk_y)} continue
        lappend mine [list $iterm [expr {abs($uy - $trunk_y)}] $cap]
      }
      set mine [lsort -real -index 1 $mine]
      set side_runs {}
      set run {}
      set load 0.0
      foreach unit $mine {
        lassign $unit iterm distance cap
        set next [expr {$load + $cap}]
        if {[llength $run] == 0 || ($next + $wire_cap * $distance <= $rib_load && [llength $run] < 20)} {
          lappend run $iterm
          set load $next
          continue
        }
        lappend side_runs $run
        set run [list $iterm]
        set load $cap
      }
      if {[llength $run] > 0} { lappend side_runs $run }
      # Runs of one side take five columns 0.64 um apart in turn, so that no gcell column carries more
      # than a fifth of the side's runs on M7: with every unit on the rib's own x, the 21 runs of one rib
      # side overflowed M7 at the trunk (run rows_1: 129 gcells over on M7); with columns 0.32 um apart,
      # and columns near a strap kept on the rib's x, 181 gcells were over (run cols_2). A side of more
      # than 25 runs takes two columns more, on the side away from the nearest strap, so that a column
      # carries at most five runs past the trunk: with five, the block writer's sides of up to 29 runs
      # piled six deep near the trunk against six M7 tracks, and a run spilled onto a strap's gcell
      # (run spread_1: 97 M7 gcells over in three columns).
      set columns {-1.28 -0.64 0.0 0.64 1.28}
      if {[llength $side_runs] > 25} { lappend columns [expr {$away * 1.92}] [expr {$away * 2.56}] }
      set k 0
      foreach run $side_runs {
        # one rib driver for the run: north runs on the trunk's row, south runs on the row below
        set dy [expr {$side eq "north" ? 0.0 : -0.27}]
        set column [lindex $columns [expr {$k % [llength $columns]}]]
        set name "clkbuf_fb_${clock}_rib_${r}_${side}_$k"
        set inst [fb_inst $rib_master $name [expr {$x + $column - 0.6}] [expr {$trunk_y + $dy}]]
        set net [fb_net "clknet_fb_${clock}_rib_${r}_${side}_$k"]
        [$inst findITerm Y] connect $net
        foreach iterm $run {
          $iterm connect $net
          dict set ::fishbone_columns [[$iterm getInst] getName] $column
        }
        lappend drivers [list [$inst findITerm A] $x $rib_cap $r]
        incr runs
        incr k
      }
    }
  }

  # trunk: the rib drivers in runs along the row, each run a trunk segment with a driver of its own up to
  # the segment load; the segment drivers hang on an express line of repeaters from the port, one at most
  # every segment um, which carries no other load
  set sorted [lsort -real -index 1 $drivers]
  set groups {}
  set group {}
  set load 0.0
  set first_x 0.0
  foreach driver $sorted {
    lassign $driver iterm x cap
    if {[llength $group] > 0 && $load + $cap + $wire_cap * ($x - $first_x) > $trunk_load} {
      lappend groups $group
      set group {}
      set load 0.0
    }
    if {[llength $group] == 0} { set first_x $x }
    lappend group $driver
    set load [expr {$load + $cap}]
  }
  if {[llength $group] > 0} { lappend groups $group }

  lassign [$port getFirstPinLocation] found px py
  set start [expr {max($px / double($dbu), $west) + 0.5}]
  set segment_y [expr {$trunk_y + 0.27}]
  if {$express_y eq ""} { set express_y $segment_y }
  set pin_buffer [fb_inst $trunk_master "clkbuf_fb_${clock}_trunk_pin" $start $trunk_y]
  [$pin_buffer findITerm A] connect $root
  set express [fb_net "clknet_fb_${clock}_express_0"]
  [$pin_buffer findITerm Y] connect $express
  # with feed west the line runs from the pin eastwards past every segment; with feed centre it runs
  # unloaded to the middle of the segments and branches there both ways, so that every segment shares the
  # line up to the middle; repeaters stand evenly, at most segment um apart
  set centres [lmap group $groups {expr {([tcl::mathfunc::min {*}[lmap d $group {lindex $d 1}]] + [tcl::mathfunc::max {*}[lmap d $group {lindex $d 1}]]) / 2.0}}]
  set first [tcl::mathfunc::min {*}$centres]
  set last [tcl::mathfunc::max {*}$centres]
  set repeaters 0
  set branches {}
  if {$feed eq "core"} {
    # the line to the core's middle as the floorplan fixed it
    set skeleton [fishbone_express $clock $trunk_y $express_y $segment]
    set middle [expr {([lindex $skeleton end-1 1] + [lindex $skeleton end 1] + [$trunk_master getWidth] / double($dbu)) / 2.0}]
    foreach cell [lrange $skeleton 1 end-2] {
      lassign $cell name x y
      incr repeaters
      set repeater [fb_inst $trunk_master $name $x $y]
      [$repeater findITerm A] connect $express
      set express [fb_net "clknet_fb_${clock}_express_$repeaters"]
      [$repeater findITerm Y] connect $express
    }
    foreach cell [lrange $skeleton end-1 end] end [list $first $last] direction {-1 1} side {west east} {
      lassign $cell name x y
      set branch [fb_inst $trunk_master $name $x $y]
      [$branch findITerm A] connect $express
      set net [fb_net "clknet_fb_${clock}_express_branch_$side"]
      [$branch findITerm Y] connect $net
      lappend branches [list $middle $end $direction $net]
    }
  } elseif {$feed eq "centre" || $feed eq "mirror"} {
    set middle [expr {($first + $last) / 2.0}]
    if {$feed eq "mirror"} {
      # The line runs out along the express line of the clock that it mirrors ({clock trunk_y express_y}),
      # a repeater beside each of that line's repeaters and its west branch driver, and back west to the
      # middle of its own segments, so that its delay is made of the same cells driving the same lengths of
      # wire. Paths from this clock's registers to the mirrored clock's registers beside them then see the
      # same clock delay at every corner: with a delay chain of BUFx4 at the root, balanced at SS, the 208
      # paths from clk_reg to clk_core in the register port saw 52 ps more capture than launch delay at SS
      # and 72 ps at FF, where the chain is 2.2 times faster and the wire-bound line 1.4 times (run hold_1),
      # and about 1,500 hold buffers filled the west edge, where detailed routing then converged slowly
      # (run route_1).
      # The way out and the way back stand on rows of their own (line_y, the fourth item of mirror, and the
      # row below it), by default four rows below the trunk's row. In the global route M6 is close to full
      # over the whole core between x 106 and 209 um from y 0 to 63 um, and the lines crossing it there went
      # round: on the trunk's row clk_reg's way back went down to the south edge and back (run clean_9: 197 um
      # of wire for 98 um, 121.3 ps at its end), and four rows below, without the wide rule, both pieces went
      # 40 um down and up (trial of clean_10). Over the memories in the north M6 has free tracks, and the lines
      # stand on the top rows under the memories' halo, so that their long runs go there.
      lassign $mirror other other_trunk other_express line_y
      if {$line_y eq ""} { set line_y [expr {$trunk_y - 4 * 0.27}] }
      set skeleton [fishbone_express $other $other_trunk $other_express $segment]
      foreach cell [lrange $skeleton 1 end-1] {
        incr repeaters
        set repeater [fb_inst $trunk_master "clkbuf_fb_${clock}_express_$repeaters" [lindex $cell 1] $line_y]
        [$repeater findITerm A] connect $express
        set express [fb_net "clknet_fb_${clock}_express_$repeaters"]
        [$repeater findITerm Y] connect $express
      }
      # the way back starts at the turn; its repeaters stand one row below the way out
      set start [lindex $skeleton end-1 1]
      set back_y [expr {$line_y - 0.27}]
      set pieces [expr {max(1, int(ceil(($start - $middle) / $segment - 1e-6)))}]
      set step [expr {($middle - $start) / double($pieces)}]
      for {set k 1} {$k < $pieces} {incr k} {
        incr repeaters
        set repeater [fb_inst $trunk_master "clkbuf_fb_${clock}_express_$repeaters" [expr {$start + $k * $step}] $back_y]
        [$repeater findITerm A] connect $express
        set express [fb_net "clknet_fb_${clock}_express_$repeaters"]
        [$repeater findITerm Y] connect $express
      }
      set pieces 1
    } else {
      set pieces [expr {max(1, int(ceil(($middle - $start) / $segment - 1e-6)))}]
    }
    set step [expr {($middle - $start) / double($pieces)}]
    # two branch drivers at the middle stand in the place of the last repeater
    for {set k 1} {$k < $pieces} {incr k} {
      incr repeaters
      set repeater [fb_inst $trunk_master "clkbuf_fb_${clock}_express_$repeaters" [expr {$start + $k * $step}] $express_y]
      [$repeater findITerm A] connect $express
      set express [fb_net "clknet_fb_${clock}_express_$repeaters"]
      [$repeater findITerm Y] connect $express
    }
    # Each branch has a driver of its own at the middle. With one repeater there driving both branches, its
    # net ran a step each way with every segment near the middle on it, and those loads saw 54 to 58 ps at
    # global route (run clean_6); with the branch drivers the latest register came 32 ps earlier as well
    # (run slew_2, one buffer fewer on the way to the ends).
    foreach {end direction side} [list $last 1 east $first -1 west] {
      set branch [fb_inst $trunk_master "clkbuf_fb_${clock}_branch_$side" [expr {$middle + 0.6 * $direction}] $express_y]
      [$branch findITerm A] connect $express
      set net [fb_net "clknet_fb_${clock}_express_branch_$side"]
      [$branch findITerm Y] connect $net
      lappend branches [list $middle $end $direction $net]
    }
  } elseif {$feed eq "west"} {
    lappend branches [list $start $last 1 $express]
  } else {
    error "fishbone: feed $feed, west, centre, mirror or core"
  }
  set segments {}
  set index 0
  foreach branch $branches {
    lassign $branch origin end direction express
    set pieces [expr {max(1, int(ceil(abs($end - $origin) / $segment - 1e-6)))}]
    set step [expr {abs($end - $origin) / double($pieces) + 1e-3}]
    set node_x $origin
    set mine {}
    foreach group $groups sx $centres {
      if {($direction > 0 && $sx >= $origin) || ($direction < 0 && $sx < $origin)} { lappend mine [list $sx $group] }
    }
    set mine [lsort -real -index 0 $mine]
    if {$direction < 0} { set mine [lreverse $mine] }
    foreach entry $mine {
      lassign $entry sx group
      while {$direction * ($sx - $node_x) > $step} {
        set node_x [expr {$node_x + $direction * $step}]
        incr repeaters
        set repeater [fb_inst $trunk_master "clkbuf_fb_${clock}_express_$repeaters" $node_x $segment_y]
        [$repeater findITerm A] connect $express
        set express [fb_net "clknet_fb_${clock}_express_$repeaters"]
        [$repeater findITerm Y] connect $express
      }
      set inst [fb_inst $trunk_master "clkbuf_fb_${clock}_segment_$index" $sx $segment_y]
      [$inst findITerm A] connect $express
      set net [fb_net "clknet_fb_${clock}_segment_$index"]
      [$inst findITerm Y] connect $net
      foreach driver $group { [lindex $driver 0] connect $net }
      lappend segments [list [$inst findITerm A] $sx $trunk_cap $index]
      incr index
    }
  }
  puts "fishbone $clock: [llength $registers] registers in $leaves leaf clusters, [llength $gates] clock gates and $clones clones, $ribs ribs at [format %.2f $pitch] um, $runs rib runs, [llength $segments] trunk segments, [expr {$repeaters + 1}] express buffers"
  return $segments
}

# The segments near the port arrive early: each segment driver takes delay buffers ahead of it, round by
# round, until every segment is within window ps of the latest.
proc balance_segments {clock drivers window {rounds 4}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ribs [dict create]
  foreach driver $drivers {
    lassign $driver iterm x cap r
    dict lappend ribs $r [[$iterm getInst] getName]
    dict set places $r $x
  }
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {r names} $ribs {
      set worst 0.0
      foreach name $names {
        set arrival [get_property [get_pins $name/A] arrival_max_rise]
        set worst [expr {max($worst, $arrival)}]
      }
      dict set arrivals $r $worst
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set count 0
    dict for {r arrival} $arrivals {
      set early [expr {$latest - $arrival}]
      if {$early <= $window} continue
      set buffers [expr {max(1, int($early / 24.0))}]
      set pins [get_pins [lmap name [dict get $ribs $r] {string cat $name /A}]]
      set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
      set x [dict get $places $r]
      for {set k 0} {$k < $buffers} {incr k} {
        set name clkbuf_fb_${clock}_delay_${r}_${round}_$k
        set y [lindex [[$block findInst [lindex [dict get $ribs $r] 0]] getLocation] 1]
        insert_buffer -net $net -load_pins $pins -buffer_cell BUFx6f_ASAP7_75t_L \
          -location [list [expr {$x - 1.5 - 0.8 * $k}] [expr {$y / double($dbu)}]] \
          -buffer_name $name -net_name clknet_fb_${clock}_delay_${r}_${round}_$k
        set net clknet_fb_${clock}_delay_${r}_${round}_$k
        incr count
      }
    }
    puts "fishbone $clock segments, round $round: [dict size $arrivals] segments, [format %.1f [tcl::mathfunc::min {*}[dict values $arrivals]]] to [format %.1f $latest] ps at their drivers, $count delay buffers"
    incr added $count
    if {$count == 0} break
  }
  return $added
}

# A clock buffer or clock gate whose loads see more than 36 ps of transition at the slow corner takes the
# next larger size, round by round; the tree builder's BUFx4 leaves with 16 or 17 flops gave 40 to 50 ps.
proc size_clock_drivers {rounds {estimate 1}} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  # the clock gates: every size has the same clock input
  set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  for {set round 0} {$round < $rounds} {incr round} {
    # with estimate 0 the parasitics already loaded (a global-route SPEF) stay
    if {$estimate} { estimate_parasitics -placement }
    set resized 0
    set worst 0.0
    set over 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set slew 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL"} continue
        set value [sta::get_property $pin slew_max]
        if {[string is double -strict $value] && $value > $slew} { set slew $value }
      }
      set worst [expr {max($worst, $slew)}]
      if {$slew > 40.0} { incr over }
      if {$slew <= 36.0 || $driver eq ""} continue
      if {![regexp {^((?:BUF|ICG)x[0-9a-z]+)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> size vt]} continue
      set list [expr {[string match ICG* $size] ? $gate_sizes : $sizes}]
      set index [lsearch -exact $list $size]
      if {$index < 0 || $index == [llength $list] - 1} continue
      replace_cell [$driver getName] [lindex $list [expr {$index + 1}]]_ASAP7_75t_$vt
      incr resized
    }
    puts "clock slew, round $round: worst [format %.1f $worst] ps, $over nets over 40 ps, $resized buffers a size larger"
    if {$resized == 0} break
  }
}

# Each memory's clock buffer takes delay buffers ahead of it until the memory's clock arrives within
# window ps of the mean arrival at the registers of its clock, as the physical plan asks of the memory
# clocks. In the fishbone a memory buffer hangs on a rib run, one cell above the leaf buffers, and drives
# one pin 2 um away; on the trial the memories came within 28 ps of the register mean with placement
# estimates (run fish_t7) and within -8 to +16 ps with global-route parasitics (run mem_bal_1), so the step
# is a guard. With estimate 0 the parasitics already loaded (a global-route SPEF) stay.
proc balance_memories {memories clock window {rounds 4} {estimate 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {$estimate} { estimate_parasitics -placement }
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
      set total [expr {$total + $arrival}]
      incr count
    }
    if {$count == 0} { error "balance_memories: no register of $clock with a clock arrival" }
    set mean [expr {$total / $count}]
    set delayed 0
    set early_list {}
    foreach name $memories {
      set inst [$block findInst $name]
      set clk [$inst findITerm clk]
      set arrival [get_property [sta::find_pin [$clk getName]] arrival_max_rise]
      set early [expr {$mean - $arrival}]
      lappend early_list [format %.1f $early]
      if {$early <= $window} continue
      set net [$clk getNet]
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "balance_memories: the clock of $name is not driven by a buffer"
      }
      set input [get_pins [$driver getName]/A]
      lassign [$driver getLocation] x y
      # about 20 ps a buffer at the slow corner
      set buffers [expr {max(1, int(($early - $window / 2.0) / 20.0))}]
      for {set k 0} {$k < $buffers} {incr k} {
        set tag "[regsub -all {[^A-Za-z0-9]+} $name _]_${round}_$k"
        insert_buffer -net [get_full_name [get_nets -of_objects $input]] -load_pins $input -buffer_cell BUFx4_ASAP7_75t_L \
          -location [list [expr {$x / double($dbu) - 1.0 - 0.6 * $k}] [expr {$y / double($dbu)}]] \
          -buffer_name clkbuf_memory_delay_$tag -net_name clknet_memory_delay_$tag
        incr delayed
      }
    }
    puts "memory clocks, round $round: register mean [format %.1f $mean] ps, memories early by [join $early_list { }] ps, $delayed delay buffers"
    incr added $delayed
    if {$delayed == 0} break
  }
  return $added
}
