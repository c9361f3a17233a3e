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

proc place_block_pins {plan} {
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
  set_io_pin_constraint -pin_names $w -region bottom:$master_x0-$master_x1 -group
  set_io_pin_constraint -pin_names $aw -region bottom:[expr {$master_x0 - $margin}]-$master_x0
  set_io_pin_constraint -pin_names $b -region bottom:$master_x1-[expr {$master_x1 + $margin}]

  # west edge, clocks, resets, scan and the register port
  set west [port_names {clk_* rst_* scan_* test_mode s_axil_* irq}]
  set_io_pin_constraint -pin_names $west -region left:*

  set placed [llength [concat [port_names {vtx_* tri_*}] $aw $w $b $west]]
  set total [llength [[ord::get_db_block] getBTerms]]
  if {$placed != $total} { error "pins: $placed of $total ports have an edge" }
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}
