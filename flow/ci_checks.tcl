source [file dirname [info script]]/setup.tcl
load_stage $build/3_1_global_place.odb func
set block [ord::get_db_block]
set failures {}

# every endpoint constrained, clocks and loops sound
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup [string trim [sta::redirect_string_end]]
puts $setup
if {$setup ne ""} { lappend failures "check_setup reports problems" }

# macros legal: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid] > 0 ? [[ord::get_db_tech] getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend failures "$name is off the manufacturing grid" }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "macros: [llength $macros]"

# every supply pin on its net, every net a sound grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
  }
}
if {$loose} { lappend failures "$loose supply pins unconnected" }
# the cells are not legal yet, so the grid is checked on its own
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "$net: $message" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL  $failure" }
  error "ci checks: [llength $failures] failed"
}
puts "ci checks: pass"
