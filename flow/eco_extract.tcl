source [file dirname [info script]]/setup.tcl

# the session serves three times: ahead of the threshold swaps on the routed database, with ECO_PASS=route
# on the database of the routed ECO, and with ECO_PASS=fix on that of the delay buffers for its last hold
# misses; the last two also report setup and slew at SS on the new parasitics
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "swap"}]
if {$pass eq "route"} {
  if {![file exists $build/5_2_eco_route.odb]} {
    puts "eco extract: the routed ECO changed nothing, no extraction"
    exit
  }
  load_stage $build/5_2_eco_route.odb func 1 SS
  set spef $build/5_2_eco_after.spef
} elseif {$pass eq "fix"} {
  load_stage $build/5_2_eco_fix_routed.odb func 1 SS
  set spef $build/5_2_eco_fix.spef
} else {
  load_stage $build/5_route.odb func 1 SS
  set spef $build/5_2_eco_before.spef
}

# parasitics of the routed wires for the ECO, in a session of its own: the extractor rewrites the wires
# that it reads, and a database saved after it lost the router's 213,000 patch shapes, which left 25,951
# via enclosure and 3,632 corner spacing errors in the GDS of the first clean run
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
if {$pass eq "swap"} exit

# slew with the test inputs free, as sign-off judges the scan and test enable trees
read_spef $spef
report_stage [expr {$pass eq "route" ? "5_2_eco_route_slow" : "5_2_eco_fix_slow"}]
free_test_inputs
with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
hold_test_inputs
puts $text
puts "eco extract: [regexp -all {VIOLATED} $text] pins over their slew limit at SS after the [expr {$pass eq "route" ? "routed ECO" : "delay buffers"}]"
