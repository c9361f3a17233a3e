source [file dirname [info script]]/setup.tcl
load_stage $build/3_place.odb func

# the regions have guided placement and are released, so that tree and repair buffers legalize at the
# nearest free site; kept as fences, the tree's buffers in the gaps between regions found no row
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# the memories leave the tree builder, which would clock them on a tree of their own, early
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  dict set memory_clocks [$inst getName] [$iterm getNet]
  $iterm disconnect
}

# the tree above the leaves is routed on M6 and M7, so its wires are estimated there
set_wire_rc -clock -layer M6
source $flow_dir/clock_tree.tcl

if {$::clock_tree eq "fishbone"} {
  # The fishbone of the physical plan (flow/clock_tree.tcl). The trunk of clk_core runs along the row at
  # y = 40.23 um, below the memories' halo and clear of the M6 supply straps at 39.25 to 39.92 um: with the
  # trunk at 39.96 um the south rib drivers stood under the straps, and 295 of the 448 um of trunk segment
  # wire went down to M4 (run clean_6). The express line to the core's middle stands on its own row at
  # 42.12 um, as the floorplan fixed it. Ribs every 16.2 um, at 1.5 times the M7 strap pitch, so that each
  # rib keeps 1.9 um from the straps; leaf clusters of at most 16 registers and 16 um; a clock gate drives
  # at most 11 registers within 12 um, cloned where it has more. A rib run carries at most 15 fF and a trunk
  # segment 28 fF: at 18 and 34 fF the leaf inputs reached 42.4 ps and the rib driver inputs 47.0 ps at
  # global route (run slew_2). With 14 registers an ICGx5 gave 225 register clock pins of 40 to 44.2 ps at SS
  # (run clean_6). The express line's repeaters stand at most 105 um apart, and the global route gives its
  # nets the wide rule. clk_reg has ribs of its own, 1 um east of those of clk_core, and its trunk two rows
  # below the straps. The express line branches at the middle both ways, so that paths from one end of the
  # trunk to the other share the line up to the middle (runs fish_t8, fish_t6).
  set ::fishbone_units {}
  set ::fishbone_columns [dict create]
  set core_segments [build_fishbone clk_core 40.23 16.2 1.52 16 16.0 15.0 28.0 105.0 11 12.0 core 42.12]
  build_fishbone clk_reg 38.34 16.2 2.52 16 16.0 15.0 28.0 105.0 11 12.0 mirror "" {clk_core 40.23 42.12 60.48}
  set ::clock_tree_built 1
  read_constraints func
  balance_segments clk_core $core_segments 10.0
} elseif {$::clock_tree eq "builder"} {
  repair_clock_inverters
  # small leaf clusters keep every sink pin under the 40 ps clock slew limit
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
    -repair_clock_nets -apply_ndr none -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set ::clock_tree_built 1
} else {
  error "clock tree $::clock_tree: builder or fishbone"
}

# each memory gets a buffer of its own beside its clock pin, fed from the net that feeds the register
# leaf nearest the pin, so that it sits at the depth of the leaf buffers; in the fishbone a buffer that
# drives clock gates is a rib driver, one level above the leaves, so only registers make a leaf there
set leaf_loads [expr {$::clock_tree eq "fishbone" ? {^(SDF|DFF|DLL)} : {^(SDF|DFF|ICG|DLL)}}]
proc leaf_drivers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set registers 0
    foreach load [$out getITerms] {
      if {![$load isOutputSignal] && [regexp $::leaf_loads [[[$load getInst] getMaster] getName]]} { incr registers }
    }
    if {$registers > 0} { lappend leaves $inst }
    lappend leaves {*}[leaf_drivers $out]
  }
  return $leaves
}

# a BUFx4 gave 66 ps of transition at a memory's clock pin 5 um away at the slow corner
set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {name net} $memory_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance -1
  foreach leaf [leaf_drivers $net] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [expr {$best eq "" ? $net : [[$best findITerm A] getNet]}]
  set buffer [odb::dbInst_create $block $memory_buffer "clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  $buffer setLocation [expr {$px - 2000}] $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set memory_net [odb::dbNet_create $block "[$buffer getName]_y"]
  $memory_net setSigType CLOCK
  [$buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  puts "memory clock: $name from [$feed getName]"
}
if {$::clock_tree eq "fishbone"} {
  balance_memories [dict keys $memory_clocks] clk_core 20.0
}

# the gate or port that a clock net's buffers and inverters lead back to, with the count of inversions:
# a register may move only between leaves of one root, since a leaf of another clock gate or clock would
# give it another enable or clock
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "port [$net getName] $inversions" }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "cell [$driver getName] $inversions" }
    if {[string match INV* $master] || [string match CKINV* $master]} { incr inversions }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "cell [$driver getName] $inversions" }
    set net [$input getNet]
  }
  error "clock_root: no root within 64 levels"
}

# A register whose leaf buffer stands more than 30 um away moves to the nearest other leaf buffer of the
# same root within 20 um that has fewer than 20 loads. In run clean_1 one leaf held 16 registers over
# 75 um, whose clock pins reached 109 ps of transition at TT (limit 40); a split of such a leaf only moved
# the long wire into the net above it. In run clean_4 the move did not yet look at the root: 7 of its 12
# moved registers went to the leaf of another clock gate, and sign-off's equivalence and gate-level
# simulation of the final netlist failed.
proc rehome_far_registers {far near room} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $registers] == 0} continue
    lappend leaves [list $net $driver $registers]
  }
  set loads [dict create]
  set places [dict create]
  set roots [dict create]
  foreach leaf $leaves {
    lassign $leaf net driver
    dict set roots [$net getName] [clock_root $net]
    dict set loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
    dict set places [$net getName] [list $net {*}[[$driver findITerm Y] getAvgXY]]
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net driver registers
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) <= $far * $dbu} continue
      set best ""
      set best_distance [expr {$near * $dbu}]
      dict for {name place} $places {
        lassign $place other found ox oy
        if {$name eq [$net getName] || [dict get $loads $name] >= $room} continue
        if {[dict get $roots $name] ne [dict get $roots [$net getName]]} continue
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect $best
      dict incr loads [$best getName]
      dict incr loads [$net getName] -1
      incr moved
    }
  }
  puts "clock leaves: $moved registers moved to a nearer leaf buffer"
}
# the clock root of every register and latch, by instance name
proc register_roots {} {
  set block [ord::get_db_block]
  set net_roots [dict create]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      dict set roots [$inst getName] none
      continue
    }
    set net [$pin getNet]
    if {![dict exists $net_roots [$net getName]]} { dict set net_roots [$net getName] [clock_root $net] }
    dict set roots [$inst getName] [dict get $net_roots [$net getName]]
  }
  return $roots
}

# the steps from here to the end of the tree stage change no register's clock gate or clock: the stage
# stops if one does (in run clean_4 the register move changed 7, which only sign-off's equivalence found)
proc check_register_roots {before step} {
  set after [register_roots]
  set changed {}
  dict for {name root} $before {
    set now [expr {[dict exists $after $name] ? [dict get $after $name] : "removed"}]
    if {$now ne $root} { lappend changed "$name: $root -> $now" }
  }
  if {[llength $changed] > 0} {
    error "clock roots: [llength $changed] registers changed clock gate or clock after $step, e.g. [join [lrange $changed 0 4] {; }]"
  }
  puts "clock roots: [dict size $before] registers keep their clock gate or clock after $step"
}
set roots_built [register_roots]

rehome_far_registers 30.0 20.0 20
check_register_roots $roots_built "the register move"

# a clock net of more than 24 loads is split in two along its longer side, the second half on a buffer of
# the driver's size fed from the driver's input; in run clean_1 one upper net of the builder drove 26 leaf
# buffers, against the fanout limit of 24
# A clock net is cut in two along the longer side of its loads' box: the nearer half stays on the driver and
# the farther half moves to a copy of the driver on the same input, each placed at the centre of its loads.
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $loads x $xs y $ys { lappend keyed [list [expr {$axis ? $y : $x}] $iterm $x $y] }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first [lrange $keyed 0 [expr {$half - 1}]]
  set second [lrange $keyed $half end]
  set input [[$driver findITerm A] getNet]
  set name "clkbuf_split_$::clock_splits"
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set split_net [odb::dbNet_create $block "clknet_split_$::clock_splits"]
  incr ::clock_splits
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $split_net
  foreach group [list $first $second] inst [list $driver $buffer] {
    set sx 0
    set sy 0
    foreach entry $group {
      incr sx [lindex $entry 2]
      incr sy [lindex $entry 3]
    }
    $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $inst setPlacementStatus PLACED
  }
  foreach entry $second {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $split_net
  }
  puts "clock net split: [$net getName], [llength $loads] loads, [llength $first] stay on [$driver getName], [llength $second] on $name"
}

# a buffer-driven clock net with more than max_loads loads is split
proc split_clock_nets {max_loads} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  set count 0
  foreach net $nets {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$net getBTerms]] > 0} continue
    if {$loads <= $max_loads} continue
    split_clock_net $net
    incr count
  }
  return $count
}

# A net of the tree builder's upper levels whose driver is already the largest buffer and whose loads still
# see more than limit ps of transition at the slow corner is split. In run clean_4 one BUFx24 drove 13 leaf
# buffers over 71 x 37 um, with its driver at a corner of their box: 85.8 ps at the leaf buffers' inputs
# with placement estimates and 109.3 ps routed, the worst clock pins of the run and 13 of its 39 pins over
# the 80 ps limit of sign-off's electrical check.
proc split_slow_clock_nets {limit} {
  estimate_parasitics -placement
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set slew 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      incr loads
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL"} continue
      set value [sta::get_property $pin slew_max]
      if {[string is double -strict $value] && $value > $slew} { set slew $value }
    }
    if {$driver eq "" || $loads < 2 || $slew <= $limit} continue
    if {![string match BUFx24_* [[$driver getMaster] getName]]} continue
    # a driver whose own input is slow passes the transition on: the net above it is the one to split
    set input [sta::find_pin [[$driver findITerm A] getName]]
    set input_slew [sta::get_property $input slew_max]
    if {[string is double -strict $input_slew] && $input_slew > $limit} continue
    lappend nets $net
  }
  foreach net $nets { split_clock_net $net }
  return [llength $nets]
}

set clock_splits 0
for {set pass 0} {$pass < 3} {incr pass} {
  if {[split_clock_nets 24] == 0} break
}

# port budgets follow the tree
read_constraints func
estimate_parasitics -placement
report_clock_latency
report_clock_skew
# clk_reg's line out and back stands on the top rows under the memories (flow/clock_tree.tcl), which the
# memories' columns at x 232 to 256 um and from 368 um on cut into pieces. place_fishbone_trunk keeps one
# piece of each row, the last, which there lies east of x 257 um, and it took the line's three cells
# about 150 um east (trial of run clean_10). Those cells stand fixed here, before it, at the free place
# nearest to where the tree put them on the piece of their row under them. The trunk rows are whole.
proc fix_on_row_piece {inst} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] want_x want_y
  set width [[$inst getMaster] getWidth]
  set piece ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $want_y && [$box xMin] <= $want_x && [$box xMax] >= $want_x + $width} { set piece $row }
  }
  if {$piece eq ""} { error "fishbone: no row piece under [$inst getName] at [expr {$want_x / double($dbu)}] [expr {$want_y / double($dbu)}] um" }
  set box [$piece getBBox]
  set site [[$piece getSite] getWidth]
  set taken {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ni {FIRM LOCKED COVER} || $other eq $inst} continue
    set ob [$other getBBox]
    if {[$ob yMin] < $want_y + [[$piece getSite] getHeight] && [$ob yMax] > $want_y} { lappend taken [list [$ob xMin] [$ob xMax]] }
  }
  set base [expr {[$box xMin] + $site * int(round(($want_x - [$box xMin]) / double($site)))}]
  for {set k 0} {$k < 2000} {incr k} {
    foreach x [list [expr {$base + $k * $site}] [expr {$base - $k * $site}]] {
      if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
      set free 1
      foreach span $taken {
        lassign $span s0 s1
        if {$x < $s1 && $x + $width > $s0} { set free 0; break }
      }
      if {$free} {
        $inst setOrient [$piece getOrient]
        $inst setLocation $x $want_y
        $inst setPlacementStatus FIRM
        puts [format "fishbone: %s fixed at %.3f %.3f um on its row piece" [$inst getName] [expr {$x / double($dbu)}] [expr {$want_y / double($dbu)}]]
        return $inst
      }
    }
  }
  error "fishbone: no free place on the row piece under [$inst getName]"
}

if {$::clock_tree eq "fishbone"} {
  set line_cells {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_fb_clk_reg_express_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && [lindex [$inst getLocation] 1] > 50 * [$block getDbUnitsPerMicron]} {
      lappend line_cells [fix_on_row_piece $inst]
    }
  }
  if {[llength $line_cells] != 3} { error "fishbone: [llength $line_cells] cells of clk_reg's line on the rows under the memories, 3 expected" }
  set trunk_cells [concat $line_cells [place_fishbone_trunk clk_core 40.23] [place_fishbone_trunk clk_reg 38.34]]
  place_fishbone_units $::fishbone_units {{38.07 40.77}}
}
detailed_placement
if {$::clock_tree eq "fishbone"} {
  foreach unit $::fishbone_units { [lindex $unit 0] setPlacementStatus PLACED }
  foreach inst $trunk_cells { $inst setPlacementStatus PLACED }
}

size_clock_drivers 4
if {$::clock_tree eq "builder"} {
  # two passes: on clean_5's placement three or four passes split the copies again, and the worst clock net at
  # the end of the stage came out at 82.9 and 83.0 ps against 58.9 ps with two (runs split_3, split_2, split_1)
  for {set pass 0} {$pass < 2} {incr pass} {
    set split [split_slow_clock_nets 36.0]
    puts "clock nets split for slew: $split"
    if {$split == 0} break
    detailed_placement
    size_clock_drivers 2
  }
}
detailed_placement

# the early register leaves take a buffer at their root, round by round, until every leaf is within a
# window under the late ones; the tree builder balances the branches behind the clock gates only coarsely
proc leaf_arrivals {clock} {
  set sums [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $sums $net]} { dict set sums $net {0.0 0} }
    lassign [dict get $sums $net] total count
    dict set sums $net [list [expr {$total + $arrival}] [expr {$count + 1}]]
  }
  set means [dict create]
  dict for {net pair} $sums {
    lassign $pair total count
    dict set means $net [expr {$total / $count}]
  }
  return $means
}

# the target is set once, at the 95th percentile of the leaves as built less the window, since each
# round also speeds up the parents of the leaves that it delays
set window 25.0
foreach clock {clk_core clk_reg} {
  set target ""
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set means [leaf_arrivals $clock]
    set sorted [lsort -real [dict values $means]]
    set late [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
    if {$target eq ""} { set target [expr {$late - $window}] }
    puts "leaves of $clock, round $round: [llength $sorted] nets, [format %.1f [lindex $sorted 0]] to [format %.1f [lindex $sorted end]] ps, 95th percentile [format %.1f $late] ps, target [format %.1f $target] ps"
    # about 20 ps a buffer at the slow corner; a leaf far below the target takes several in one round
    set count 0
    dict for {net mean} $means {
      if {$mean >= $target} continue
      set driver [lindex [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"] 0]
      if {$driver eq ""} continue
      set buffers [expr {max(1, int(($target - $mean) / 20.0))}]
      set load_net $net
      # the delay buffer drives the leaf in place of its driver, so it takes the driver's size
      set cell [get_property [get_cells -of_objects $driver] ref_name]
      if {![string match BUF* $cell]} { set cell BUFx8_ASAP7_75t_L }
      for {set k 0} {$k < $buffers} {incr k} {
        insert_buffer -net $load_net -buffer_cell $cell -buffer_name clkbuf_balance_${clock}_${round}_${count} -net_name clknet_balance_${clock}_${round}_${count}
        incr count
      }
    }
    puts "leaves of $clock, round $round: $count delayed"
    if {$count == 0} break
  }
}
size_clock_drivers 2
detailed_placement

# The paths between the clocks run in the register port, from clk_reg's registers to clk_core's beside
# them and back. Their clock delays are balanced there: clk_reg takes delay buffers at its root while the
# paths from clk_reg to clk_core see, on the mean, more than 15 ps of clock delay at capture than at
# launch at SS. Its mirrored express line (flow/clock_tree.tcl) keeps the two equal at FF as well.
# Balancing the two trees' mean insertion over all registers left clk_core 52 ps later than clk_reg at
# these paths at SS (run hold_1), since clk_core's registers at the west end are among its latest.
proc crossing_skew {launch capture} {
  set pairs {}
  foreach path [find_timing_paths -from [all_registers -clock $launch -clock_pins -edge_triggered] \
      -to [all_registers -clock $capture -data_pins -edge_triggered] -path_delay min -group_path_count 5000 -endpoint_path_count 1] {
    lappend pairs [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {[llength $pairs] == 0} { error "no path from $launch to $capture" }
  # the timing paths are read out before the arrivals, which update the timing and free them
  set total 0.0
  foreach pair $pairs {
    lassign $pair from to
    set from_clock [get_pins -of_objects [get_cells -of_objects [get_pins $from]] -filter "is_clock==1"]
    set to_clock [get_pins -of_objects [get_cells -of_objects [get_pins $to]] -filter "is_clock==1"]
    set total [expr {$total + [get_property $to_clock arrival_max_rise] - [get_property $from_clock arrival_max_rise]}]
  }
  return [list [expr {$total / [llength $pairs]}] [llength $pairs]]
}

set port_location [lrange [[$block findBTerm clk_reg] getFirstPinLocation] 1 2]
set dbu [$block getDbUnitsPerMicron]
for {set step 0} {$step < 30} {incr step} {
  estimate_parasitics -placement
  lassign [crossing_skew clk_reg clk_core] skew paths
  puts "paths from clk_reg to clk_core: $paths, [format %.1f $skew] ps more clock delay at capture than at launch"
  if {$skew < 15.0} break
  # about 29 ps a buffer at the slow corner
  set buffers [expr {max(1, int($skew / 29.0 - 0.5))}]
  set root_net [[$block findBTerm clk_reg] getNet]
  lassign $port_location px py
  for {set k 0} {$k < $buffers} {incr k} {
    set x [expr {$px + (8 + 2 * $step + $k) * $dbu}]
    # the buffer and its net take different names, which a Verilog netlist needs
    insert_buffer -net [$root_net getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr {$x / double($dbu)}] [expr {$py / double($dbu)}]] \
      -buffer_name clkbuf_reg_delay_${step}_$k -net_name clknet_reg_delay_${step}_$k
  }
}
detailed_placement

# each chain's flops are reordered so that flops on one clock leaf follow each other: their shift paths
# then share the clock down to the leaf, which leaves shift-mode hold little to pad; the order of the
# leaves and the chain's clock segments and lockup latches stay as stitched
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} { return $inst }
    if {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set found [scan_load $out]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

proc chain_elements {i} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set elements {}
  for {set steps 0} {$steps < 100000} {incr steps} {
    set next [scan_load $net]
    if {$next eq ""} break
    lappend elements $next
    set net [[$next findITerm [expr {[string match DLL* [[$next getMaster] getName]] ? "Q" : "QN"}]] getNet]
  }
  return $elements
}

# buffers that drove only scan inputs are left without loads by the reorder
proc remove_unloaded_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set again 1
    }
  }
  return $removed
}

set block [ord::get_db_block]
for {set i 0} {$i < 8} {incr i} {
  set elements [chain_elements $i]
  set segments {}
  set segment {}
  foreach element $elements {
    if {[string match DLL* [[$element getMaster] getName]]} {
      lappend segments $segment [list $element]
      set segment {}
    } else {
      lappend segment $element
    }
  }
  lappend segments $segment

  # units: a synchronizer's two stages stay together, keyed by the first stage's leaf
  set order {}
  foreach segment $segments {
    if {[llength $segment] == 1 && [string match DLL* [[[lindex $segment 0] getMaster] getName]]} {
      lappend order {*}$segment
      continue
    }
    set groups [dict create]
    set keys {}
    for {set k 0} {$k < [llength $segment]} {incr k} {
      set inst [lindex $segment $k]
      set unit [list $inst]
      if {[regexp {^u_sync_[a-z]+\.stage1} [$inst getName]] && $k + 1 < [llength $segment]} {
        incr k
        lappend unit [lindex $segment $k]
      }
      set key [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $groups $key]} { lappend keys $key }
      dict lappend groups $key {*}$unit
    }
    foreach key $keys { lappend order {*}[dict get $groups $key] }
  }
  if {[llength $order] != [llength $elements]} { error "scan reorder: chain $i lost elements" }

  set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
  foreach inst $order {
    set latch [string match DLL* [[$inst getMaster] getName]]
    set input [$inst findITerm [expr {$latch ? "D" : "SI"}]]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm [expr {$latch ? "Q" : "QN"}]] getNet]
  }
  set out_buffer [$block findInst "scan_out_buffer_$i"]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  puts "scan reorder: chain $i, [llength $order] elements"
}
puts "scan reorder: [remove_unloaded_buffers] buffers without loads removed"

# the scan and test enable trees are constant in functional mode, where repair leaves them alone
estimate_parasitics -placement
free_test_inputs
one_thread { repair_design }
hold_test_inputs
detailed_placement

estimate_parasitics -placement
report_clock_latency
one_thread { repair_timing -setup -repair_tns 30 -verbose }
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_register_roots $roots_built "the tree stage"
report_stage 4_1_cts
report_clock_skew
save_stage 4_1_cts
