proc gcell_span {lines lo hi value} {
  set start $lo
  set end $hi
  foreach line $lines {
    if {$line <= $value} { set start $line } elseif {$line < $end} { set end $line; break }
  }
  return [list $start $end]
}

# Guides for nets that a routed ECO reroutes. On a routed database the incremental global route gives a net
# that the ECO made no guides, and keeps the old guides of a net that existed even where a pin now lies
# outside them. Such a net gets guides over the gcells of its pins' bounding box on M1 to M4, and a port's
# net on M5 as well (the layer of the north and south pins). A box wider or taller than the span (100 um by
# default, about a quarter of the core's width; ECO_BOX_SPAN_UM) stops the stage.
proc guide_rerouted_nets {reroute} {
  set block [ord::get_db_block]
  set gcells [$block getGCellGrid]
  if {$gcells eq "NULL"} { error "eco route: the database has no gcell grid" }
  set grid_x [$gcells getGridX]
  set grid_y [$gcells getGridY]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set box_span [expr {[info exists ::env(ECO_BOX_SPAN_UM)] ? $::env(ECO_BOX_SPAN_UM) : 100}]
  set box_layers [list M1 M2 M2 M1 M2 M3 M3 M2 M3 M4 M4 M3]
  set unguided {}
  set boxed {}
  dict for {name net} $reroute {
    set points {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set guides [$net getGuides]
    set covered [expr {[llength $guides] > 0}]
    foreach point $points {
      lassign $point px py
      set inside 0
      foreach guide $guides {
        set g [$guide getBox]
        if {$px >= [$g xMin] && $px <= [$g xMax] && $py >= [$g yMin] && $py <= [$g yMax]} { set inside 1; break }
      }
      if {!$inside} { set covered 0; break }
    }
    if {$covered} continue
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    lassign [gcell_span $grid_x [$die xMin] [$die xMax] [tcl::mathfunc::min {*}$xs]] x0
    lassign [gcell_span $grid_x [$die xMin] [$die xMax] [tcl::mathfunc::max {*}$xs]] _ x1
    lassign [gcell_span $grid_y [$die yMin] [$die yMax] [tcl::mathfunc::min {*}$ys]] y0
    lassign [gcell_span $grid_y [$die yMin] [$die yMax] [tcl::mathfunc::max {*}$ys]] _ y1
    if {$x1 - $x0 > $box_span * $dbu || $y1 - $y0 > $box_span * $dbu} {
      lappend unguided "$name (pins over [format %.1f [expr {($x1 - $x0) / double($dbu)}]] x [format %.1f [expr {($y1 - $y0) / double($dbu)}]] um)"
      continue
    }
    set layers $box_layers
    if {[llength [$net getBTerms]] > 0} { lappend layers M4 M5 M5 M4 }
    foreach {layer via} $layers {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    lappend boxed $name
  }
  if {[llength $boxed] > 0} { puts "eco route: [llength $boxed] nets to reroute without guides over every pin given guides over their pins' gcells on M1 to M4: [lrange $boxed 0 9]" }
  if {[llength $unguided] > 0} { error "eco route: [llength $unguided] nets to reroute without usable guides: [lrange $unguided 0 9]" }
  return $boxed
}
