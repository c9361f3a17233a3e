set corner $::env(CHECK_CORNER)
set constraints $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set parasitics $::env(CHECK_SPEF)
set cell_libraries $::env(CHECK_CELL_LIBRARIES)
set memory_libraries $::env(CHECK_MEMORY_LIBRARIES)
set expected $::env(CHECK_EXPECTED)
set design duxbury_pbc

# the integrator's session has none of the flow's variables
foreach variable [array names ::env] { unset ::env($variable) }

# the corner's cells of both threshold flavours, the regular-Vt buffers of the port drivers, the memories' own views
foreach vt {L SL} {
  foreach file [lsort [glob $cell_libraries/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib]] { read_liberty $file }
}
read_liberty [lindex [lsort [glob $cell_libraries/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib]] end]
foreach file $memory_libraries { read_liberty $file }
read_verilog $netlist
link_design $design
read_spef $parasitics

sta::redirect_string_begin
set failed [catch {read_sdc $constraints} message]
set messages [sta::redirect_string_end]
puts $messages
if {$failed} {
  puts "FAIL: $constraints does not load: $message"
  exit 1
}
if {[regexp -nocase {warning|error} $messages]} {
  puts "FAIL: $constraints loads with messages"
  exit 1
}
if {[info commands at_mean_arrival] ne ""} {
  puts "FAIL: $constraints brings in the sign-off installation's commands"
  exit 1
}

report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
report_worst_slack -max
report_worst_slack -min

# every port's slack as the sign-off constraints gave it on the same layout and parasitics
set largest 0.0
set compared 0
set failures 0
set source [open $expected r]
while {[gets $source line] >= 0} {
  lassign [split $line \t] name direction setup hold
  set port [get_ports $name]
  foreach check {setup hold} side {max min} signoff [list $setup $hold] {
    set handoff [get_property $port slack_$side]
    if {$signoff eq "INF" || $handoff eq "INF"} {
      if {$signoff ne $handoff} {
        puts "FAIL: $name $check slack $handoff ps, signed off $signoff ps"
        incr failures
      }
      continue
    }
    set difference [expr {$handoff - $signoff}]
    incr compared
    if {$direction eq "output" && (![info exists worst($check)] || $handoff < [lindex $worst($check) 0])} {
      set worst($check) [list $handoff $name]
    }
    set largest [expr {max($largest, abs($difference))}]
    if {abs($difference) > 0.01} {
      puts "FAIL: $name $check slack $handoff ps, signed off $signoff ps"
      incr failures
    }
  }
}
close $source

foreach check {setup hold} {
  if {[info exists worst($check)]} { puts "worst output $check slack [format %.3f [lindex $worst($check) 0]] ps at [lindex $worst($check) 1]" }
}
puts "$compared port slacks compared, $failures off by more than 0.01 ps, largest difference [format %.3f $largest] ps"
if {$failures || !$compared} { exit 1 }
