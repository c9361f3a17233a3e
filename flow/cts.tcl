source [file dirname [info script]]/setup.tcl
load_stage $build/3_place.odb func

# the memories leave the tree builder, which would clock them on a tree of their own, early
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  dict set memory_clocks [$inst getName] [$iterm getNet]
  $iterm disconnect
}

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::clock_tree_built 1

# each memory hangs on the leaf of its own clock nearest its clock pin
proc leaf_nets {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend leaves {*}[leaf_nets $out] }
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} { lappend leaves $net }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  foreach bterm [$net getBTerms] {
    return [lindex [$bterm getFirstPinLocation] 1]
  }
  return {0 0}
}

dict for {name net} $memory_clocks {
  set inst [$block findInst $name]
  lassign [$inst getLocation] mx my
  set best $net
  set best_distance -1
  foreach leaf [leaf_nets $net] {
    lassign [net_driver_location $leaf] lx ly
    set distance [expr {abs($lx - $mx) + abs($ly - $my)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect $best
  puts "memory clock: $name on [$best getName]"
}

# port budgets follow the tree
read_constraints func
estimate_parasitics -placement
report_clock_skew
join_regions
detailed_placement

estimate_parasitics -placement
one_thread { repair_timing -setup -repair_tns 30 -verbose }
join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
report_clock_skew
save_stage 4_1_cts
