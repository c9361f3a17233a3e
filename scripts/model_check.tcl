# the latest arrival at an input, in ps
proc latest_arrival {port} {
  set latest -1e30
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} { set latest [expr {max($latest, [[$paths next] arrival] * 1e12)}] }
    $paths finish
  }
  return $latest
}

# worst setup and hold slack of every port that is no clock, in ps; INF where no path is timed. An input that
# reaches no endpoint has a required time of 0 and so a slack of minus its arrival: it is marked untimed.
proc port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
  }
  set out [open $file a]
  foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      set setup [get_property $port slack_max]
      set hold [get_property $port slack_min]
      if {$direction eq "input" && $setup ne "INF" && abs($setup + [latest_arrival $port]) < 0.01} {
        set setup INF
        set hold INF
      }
      puts $out "port\t$name\t$direction\t$setup\t$hold"
    }
  }
  close $out
}

# the latest and the earliest arrival of a rising clock edge at a pin, in ps
proc rise_arrivals {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {max min} {
    set times [lmap {key time} [::clock_arrival::edges $vertex rise $side] { if {[lindex $key 0] ne $clock} continue; set time }]
    if {![llength $times]} { error "no $side arrival of $clock at [get_full_name $pin]" }
    lappend arrivals [expr {[tcl::mathfunc::$side {*}$times] * 1e12}]
  }
  return $arrivals
}

set side $::env(CHECK_SIDE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file delete $out

if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file dirname [info script]]/../flow/setup.tcl
dict set corner_role TT typical

if {$side eq "flat"} {
  load_stage $build/6_final.odb $mode 1 $corner
  read_spef $build/6_final_$corner.spef
  port_slacks $out

  # the register that each clock's port budgets count from, and its clock arrival
  set file [open $out a]
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    puts $file "reference\t$clock\t[join [rise_arrivals $pin $clock] \t]"
  }
  close $file
  exit
}

# the model in a wrapper of one instance, with a reference register on each clock: the SDC's port budgets count
# from it, and its clock arrival is annotated to that of the register which the flat session counted from
set ::corners [list $corner]
foreach lib [corner_libs $corner] { read_liberty $lib }
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_NETLIST)
link_design ${design}_wrapper

set references {}
set source [open $::env(CHECK_REFERENCE) r]
while {[gets $source line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} { dict set references [lindex $fields 1] [lrange $fields 2 end] }
}
close $source

# the model's clock pins count as register pins, so the budgets are pointed at the reference registers directly
rename source tcl_source
proc source {args} {
  set result [uplevel 1 [list tcl_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} { return [list -clock $clock -reference_pin [get_pins reference_${clock}_register/CLK]] }
  }
  return $result
}
set ::clock_tree_built 1
read_constraints $mode
rename source {}
rename tcl_source source

# the model carries the derates already
set_timing_derate -early 1.0 -cell_delay [get_cells {u_block reference_*}]
set_timing_derate -late 1.0 -cell_delay [get_cells {u_block reference_*}]

dict for {clock arrivals} $references {
  lassign $arrivals late early
  lassign [rise_arrivals [get_pins reference_${clock}_buffer/A] $clock] port_late port_early
  foreach edge {-rise -fall} {
    set_assigned_delay -cell -from reference_${clock}_buffer/A -to reference_${clock}_buffer/Y $edge -max [expr {$late - $port_late}]
    set_assigned_delay -cell -from reference_${clock}_buffer/A -to reference_${clock}_buffer/Y $edge -min [expr {$early - $port_early}]
  }
  lassign [rise_arrivals [get_pins reference_${clock}_register/CLK] $clock] wrapper_late wrapper_early
  set file [open $out a]
  puts $file "reference\t$clock\t$wrapper_late\t$wrapper_early"
  close $file
}
port_slacks $out
