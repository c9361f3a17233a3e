source [file dirname [info script]]/setup.tcl
load_stage $build/3_1_global_place.odb func

# Every output port gets a buffer of its own at its pin, ahead of the slew repair. The repairs had left the
# ports' own nets as they were: in run clean_4 m_axi_awlen[2], driven from 78 um away, kept 141.0 ps at SS
# after both slew rounds at global route and 139.6 ps routed (limit 80). With a buffer at the pin the wire
# from the driver is an inner net, which repair buffers like any other, and each output's drive is one
# known cell. The scan outputs keep the buffer that the chain stitching gave them.
#
# Every input that switches gets a buffer at its pin too, as sign-off asks of each port. In run clean_6
# rst_core_n met the reset bypass gate directly (electrical, port_buffers); in earlier runs a hold buffer
# had stood there by chance. The clocks are left to the tree, and scan_en and test_mode, constant in each
# mode under case analysis, are left as they are (269 input buffers on clean_6's netlist).
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L
# the buffers start on their pins, outside the rows; each moves into the core beside its pin, so that
# join_regions gives it the region there. Left on the pin, in run place_1 the write data buffers joined
# no region and were legalized into the 1.9 um gap between the write master's region and the tile list
# writer's, up to 25 um from their pins (m_axi_wdata[191] at 221.6 ps at global route)
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [$driver getName] eq "scan_out_buffer_$chain"} continue
  set feed [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  $bterm disconnect
  $bterm connect $feed
  odb::dbNet_destroy $net
}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  if {![string match scan_out_buffer_* $driver]} { error "place: [$bterm getName] is driven by $driver" }
}

# A register that broadcasts to loads across the block moves to the middle of its loads. In global placement
# the driver of a net of many pins lies inside their box and feels no pull from them, so it sits beside its
# own input: in run clean_5 rst_back stood at x 10.6 um beside the reset synchronizer, and its inverter drove
# 208 loads from x 6 to 337 um; the path from it through the buffer tree to the tile writer was the worst at
# global route (-120.1 ps at SS after repair, 600 ps of it in the tree). In the middle of its loads the
# distance is shared between the path into the register and the paths out of it. A net qualifies with 20
# loads or more over more than 150 um, driven by a register or by an inverter or buffer whose input net
# a register drives with at most 4 loads; the register and that inverter or buffer move together.
proc centre_broadcast_registers {min_loads min_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] <= $min_loads} continue
    set driver ""
    set xs {}
    set ys {}
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {$driver eq "" || [llength $xs] < $min_loads} continue
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    if {($x1 - $x0) < $min_span * $dbu} continue
    set cells [list $driver]
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|BUF)} $master]} {
      set input [[$driver findITerm A] getNet]
      if {$input eq "NULL" || [llength [$input getITerms]] > 5} continue
      set source ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
      }
      if {$source eq "" || ![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} continue
      lappend cells $source
    } elseif {![regexp {^(SDF|DFF)} $master]} {
      continue
    }
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    lassign [$driver getLocation] dx dy
    # the cells leave their unit's region, and join_regions gives them the region they now stand in
    foreach cell $cells {
      set group [$cell getGroup]
      if {$group ne "NULL"} { $group removeInst $cell }
      $cell setLocation $cx $cy
      $cell setPlacementStatus PLACED
    }
    puts [format "broadcast register: %s (%d loads, x %.1f to %.1f um) from %.1f %.1f to %.1f %.1f um" \
      [[lindex $cells end] getName] [llength $xs] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
      [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    incr moved
  }
  return $moved
}
puts "broadcast registers moved: [centre_broadcast_registers 20 150.0]"

# A register whose every load stands far from it moves halfway towards them. Such registers carry status
# and commands between units at the two ends of the block, and the unit's region holds them at their own
# end: in run clean_6 frame_clear stood at x 8.9 um in the frame control's region and its only load, in the
# tile list writer, at x 344 um; the path from it through the tile writer to a tail memory was the worst at
# global route (-70.7 ps at SS after repair) and routed (-82.6 ps). Halfway, the wire is shared between the
# path into the register and the path out of it. The register and an inverter or buffer that it alone
# drives move together. On clean_6's global placement 22 registers moved, and the global-route repair
# ended at -11.6 ps (run far_1).
proc move_remote_registers {min_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    set cells [list $driver]
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|BUF)} $master]} {
      set input [[$driver findITerm A] getNet]
      if {$input eq "NULL" || [llength [$input getITerms]] > 5} continue
      set source ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
      }
      if {$source eq "" || ![regexp {^(SDF|DFF)} [[$source getMaster] getName]]} continue
      lappend cells $source
    } elseif {![regexp {^(SDF|DFF)} $master]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set nearest inf
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign [$load getLocation] x y
      set nearest [expr {min($nearest, abs($x - $dx) + abs($y - $dy))}]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    if {$nearest < $min_distance * $dbu} continue
    set cx [expr {int(($dx + $sx / [llength $loads]) / 2)}]
    set cy [expr {int(($dy + $sy / [llength $loads]) / 2)}]
    foreach cell $cells {
      set group [$cell getGroup]
      if {$group ne "NULL"} { $group removeInst $cell }
      $cell setLocation $cx $cy
      $cell setPlacementStatus PLACED
    }
    puts [format "remote register: %s (%d loads, nearest %.1f um) from %.1f %.1f to %.1f %.1f um" \
      [[lindex $cells end] getName] [llength $loads] [expr {$nearest / double($dbu)}] \
      [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    incr moved
  }
  return $moved
}
puts "remote registers moved: [move_remote_registers 80.0]"

# trees by location on the nets of high fanout, then repair of slew and capacitance, then legal rows.
# Slew is repaired here with the test inputs free and 15% under the limit, as at global route: in run
# clean_3 the repair at global route still found 3,111 pins over that target and added 2,521 buffers,
# which legalization pushed into full rows (10 um squares up to 98.6% of cell area), where detailed
# routing converged slowly. Buffers added here are legalized with the rest of the placement.
fanout_trees 20
estimate_parasitics -placement
free_test_inputs
one_thread { repair_design -slew_margin 15 -verbose }
hold_test_inputs
save_stage 3_2_repaired

# the fishbone's express line belongs to the floorplan: its cells stand fixed before the legalization
if {$::clock_tree eq "fishbone"} {
  source $flow_dir/clock_tree.tcl
  place_fishbone_express clk_core 40.23 42.12 105.0
}
join_regions
detailed_placement -max_displacement {60 30}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 3_3_legal
save_stage 3_3_legal

# setup repair at the slow corner
estimate_parasitics -placement
one_thread { repair_timing -setup -repair_tns 10 -verbose }
join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
report_cell_usage -file $build/reports/cell_usage_place.txt
write_outlines $build/reports/3_place_outlines.txt
save_stage 3_place
