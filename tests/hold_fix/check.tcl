# hold at FF on the extracted wires; fails on a miss or an unrouted net
source [file dirname [info script]]/kit.tcl
read_db $out/$::env(STAGE).odb
read_sdc [file dirname [info script]]/block.sdc
read_spef $out/$::env(STAGE).spef
foreach net [[ord::get_db_block] getNets] {
  if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} { error "hold check: [$net getName] has no wire" }
}
set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay min -digits 1
if {$worst < 0} { error [format "hold check: HOLD UNMET, worst %.1f ps" $worst] }
puts [format "hold check: met, worst %.1f ps" $worst]
