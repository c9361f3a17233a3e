proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# At the floorplan the pins have no placed cells to follow, so each group takes a slot of its region's edge,
# and global placement draws the cells towards them. After global placement (placed = 1) the pins are placed
# again against the cells they connect to, and the write channel's address, data and response pins may then
# stand anywhere under the write master: in run clean_4 the address pins' 12 um slot west of the master left
# m_axi_awlen[2] 78 um from its driver and 139.6 ps of transition at the slow corner (limit 80). On clean_4's
# global placement the second placement took the write-channel ports over 40 um from their farthest pin from
# 18 to 3 (worst 88.8 to 48.3 um). The data pins' group, kept in the database, stays in one piece.
proc place_block_pins {plan {placed 0}} {
  set regions [dict get $plan regions]
  set front_x0 [lindex [dict get $regions intake] 0]
  set front_x1 [lindex [dict get $regions coder] 2]
  lassign [dict get $regions master] master_x0 - master_x1

  # north edge, culler streams over the intake
  set_io_pin_constraint -pin_names [port_names {vtx_* tri_*}] -region top:$front_x0-$front_x1

  # south edge, the write channel under the write master and its address and response beside it
  set aw [port_names {m_axi_aw*}]
  set w [port_names {m_axi_w*}]
  set b [port_names {m_axi_b*}]
  # two M5 tracks a pin
  set need [expr {[llength $w] * 2 * 0.048 + 2.0}]
  if {$master_x1 - $master_x0 < $need} {
    set middle [expr {($master_x0 + $master_x1) / 2}]
    set master_x0 [expr {$middle - $need / 2}]
    set master_x1 [expr {$middle + $need / 2}]
  }
  set margin 12.0
  if {$placed} {
    set_io_pin_constraint -pin_names [concat $aw $w $b] \
      -region bottom:[expr {$master_x0 - $margin}]-[expr {$master_x1 + $margin}]
  } else {
    set_io_pin_constraint -pin_names $w -region bottom:$master_x0-$master_x1 -group
    set_io_pin_constraint -pin_names $aw -region bottom:[expr {$master_x0 - $margin}]-$master_x0
    set_io_pin_constraint -pin_names $b -region bottom:$master_x1-[expr {$master_x1 + $margin}]
  }

  # west edge, clocks, resets, scan and the register port
  set west [port_names {clk_reg rst_* scan_en test_mode s_axil_* irq}]
  set_io_pin_constraint -pin_names $west -region left:*

  # clk_core enters at the centre line, and each scan chain's pins at the height of the band that the chain
  # stitches, since the first flop of a chain leaves its scan_in pin little of the clk_core cycle
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set height [expr {[$core dy] / double($dbu)}]
  set middle [expr {$y0 + $height / 2}]
  set_io_pin_constraint -pin_names clk_core -region left:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]
  set chains [llength [port_names {scan_in*}]]
  set scan {}
  for {set i 0} {$i < $chains} {incr i} {
    set band [expr {$height / $chains}]
    set low [expr {$y0 + $i * $band + 1.0}]
    set high [expr {$y0 + ($i + 1) * $band - 1.0}]
    set_io_pin_constraint -pin_names [list "scan_in\[$i\]" "scan_out\[$i\]"] -region left:$low-$high
    lappend scan "scan_in\[$i\]" "scan_out\[$i\]"
  }

  set placed [llength [concat [port_names {vtx_* tri_*}] $aw $w $b $west clk_core $scan]]
  set total 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { incr total }
  }
  if {$placed != $total} { error "pins: $placed of $total ports have an edge" }
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}
