source [file dirname [info script]]/setup.tcl
set stage $::env(REPORT_STAGE)
load_stage $build/$stage.odb func [expr {[string match 3* $stage] ? 0 : 1}]
estimate_parasitics -placement

# violating endpoints by unit
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end > $build/reports/${stage}_violations.rpt
set counts {}
set file [open $build/reports/${stage}_violations.rpt]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\s.*\s(-[0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} continue
  set unit [lindex [split $endpoint .] 0]
  if {![string match u_* $unit]} { set unit top }
  lassign [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : {0 0}}] n worst
  dict set counts $unit [list [incr n] [expr {min($worst, $slack)}]]
}
close $file
set rpt [open $build/reports/${stage}_units.rpt w]
puts $rpt [format "%-20s %10s %10s" unit violating worst_ps]
dict for {unit row} [lsort -stride 2 -index 0 $counts] {
  puts $rpt [format "%-20s %10d %10.1f" $unit {*}$row]
}
close $rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $build/reports/${stage}_endpoints.rpt
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 1 > $build/reports/${stage}_paths.rpt
report_worst_slack -max
report_tns
