source [file dirname [info script]]/setup.tcl

# the last timing misses of the routed database, mended by a scripted ECO: setup at the slow corner, hold
# at the fast corner, then hold at the slow corner, where the repair also keeps the slow corner's setup;
# each from parasitics extracted from the routed wires. Only new and resized cells move; the nets on their
# pins lose their wires, get new guides from an incremental global route and are routed again by the
# detailed router, which keeps every other wire.
set step $::env(ECO_STEP)
switch $step {
  setup     { set input 5_route; set output 5_2_eco_setup; set corner SS }
  hold_fast { set input 5_2_eco_setup; set output 5_3_eco_hold_fast; set corner FF }
  hold_slow { set input 5_3_eco_hold_fast; set output 5_4_eco_hold_slow; set corner SS }
  default { error "ECO_STEP is setup, hold_fast or hold_slow, not $step" }
}
load_stage $build/$input.odb func 1 $corner
set block [ord::get_db_block]

proc extracted {name} {
  global build platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

# each signal and clock net with its pins and their cells' masters and locations, to find what the repair changed
proc snapshot {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

extracted ${output}_before
report_stage ${output}_before
set before [snapshot]

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
if {$step eq "setup"} {
  one_thread { repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose }
} else {
  free_test_inputs
  one_thread { repair_timing -hold -hold_margin 5 -verbose }
  hold_test_inputs
}

# cells that the repair added or resized are legalized; all others stay where they are
set known [dict create]
dict for {name pins} $before {
  foreach pin $pins { dict set known [lindex $pin 0] [lindex $pin 2] }
}
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $known $name] && [dict get $known $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# every net whose pins, or whose pins' cells, changed or moved loses its wires; new nets have none
set after [snapshot]
set rewired 0
set new 0
dict for {name pins} $after {
  if {![dict exists $before $name]} {
    incr new
    continue
  }
  if {[dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco $step: $changed cells added or resized, $rewired nets unrouted, $new new nets"
global_route -end_incremental -allow_congestion

# with nothing changed the routed database is saved as it is
if {$changed + $rewired + $new > 0} {
  detailed_route -output_drc $build/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1
}
save_stage $output

extracted ${output}_after
report_stage $output
