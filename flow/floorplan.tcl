source [file dirname [info script]]/setup.tcl
source $flow_dir/plan.tcl

read_kit
read_verilog $build/1_synth.v
link_design $design
set_flow_dont_use
set_rc
read_constraints func

set block [ord::get_db_block]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# synthesized cells and area by unit
set file [open $build/reports/units.rpt w]
set counts {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit]} { set unit top }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set seq [expr {[string match DFF* [$master getName]] ? 1 : 0}]
  lassign [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : {0 0 0.0}}] cells flops sum
  dict set counts $unit [list [incr cells] [expr {$flops + $seq}] [expr {$sum + $area}]]
}
puts $file [format "%-20s %8s %8s %10s" unit cells flops area_um2]
dict for {unit row} [lsort -stride 2 -index 0 $counts] {
  puts $file [format "%-20s %8d %8d %10.1f" $unit {*}$row]
}
close $file

# outline from the synthesized cells and the macros
lassign [plan_outline] core_width core_height

# synthesis buffers out, scan flops in; regions are sized for the cells that will be placed
remove_buffers
source $flow_dir/scan_swap.tcl
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
# regions at the lowest density, in steps of 0.01 from region_density, whose plan still fits the core: the
# spare width otherwise stood as empty gaps between the units under the macro row while every unit was
# filled to region_density, and repair, the clock tree and hold buffers then added a fifth to the cell area
# (55% to 66% of the core in run clean_3), with 10 um squares up to 98.6% full in the reference coder and
# the block writer, where detailed routing converged slowly
set plan [plan_layout $core_margin $core_margin $core_width $core_height]
set plan_density $region_density
while {$region_density > 0.505} {
  set region_density [expr {round(($region_density - 0.01) * 100) / 100.0}]
  if {[catch {plan_layout $core_margin $core_margin $core_width $core_height} lower]} break
  set plan $lower
  set plan_density $region_density
}
set region_density $plan_density
puts [format "plan: regions at density %.2f" $region_density]

# macros
foreach macro [dict get $plan macros] {
  lassign $macro name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
# place_macro puts the pins on their tracks; a macro pushed past the core's top edge goes down by whole M4 pitches
set core_top [[$block getCoreArea] yMax]
set m4_pitch [um 0.048]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set excess [expr {[[$inst getBBox] yMax] - $core_top}]
  if {$excess > 0} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y - int(ceil(double($excess) / $m4_pitch)) * $m4_pitch}]
  }
  $inst setPlacementStatus FIRM
}

source $flow_dir/pins.tcl
place_block_pins $plan

# taps and rows beside the macros; rows stay out of the pin channels, whose short rail pieces no strap would reach
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$pair_channel / 2 + 0.1}] -halo_width_y $macro_halo

source $flow_dir/pdn.tcl

# placement regions
dict for {name box} [dict get $plan regions] {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  odb::dbGroup_create $region $name
}
set assigned 0
foreach inst [$block getInsts] {
  if {![dict exists $inst_regions [$inst getName]]} continue
  set name [inst_region [$inst getName]]
  if {$name eq "" || [[$inst getMaster] isBlock]} continue
  [$block findGroup $name] addInst $inst
  incr assigned
}
puts "regions: $assigned instances assigned"

# the plan as built, for the floorplan check
set synth_total [expr {[tcl::mathop::+ {*}[lmap row [dict values $counts] {lindex $row 2}]]}]
set file [open $build/reports/floorplan.json w]
puts $file "\{"
puts $file "  \"synth_area_um2\": [format %.3f $synth_total],"
puts $file "  \"core\": \[$core_margin, $core_margin, [expr {$core_margin + $core_width}], [expr {$core_margin + $core_height}]\],"
puts $file "  \"fixed_core\": \[[join $fixed_core {, }]\],"
puts $file "  \"utilization\": $utilization, \"aspect\": $aspect, \"region_density\": $region_density,"
puts $file "  \"pair_channel\": $pair_channel, \"macro_halo\": $macro_halo,"
set entries {}
dict for {name box} [dict get $plan regions] {
  lappend entries "\"$name\": \[[join $box {, }]\]"
}
puts $file "  \"regions\": \{[join $entries {, }]\},"
set entries {}
foreach macro [dict get $plan macros] {
  lappend entries "\[\"[string map {\\ \\\\} [lindex $macro 0]]\", \"[lindex $macro 3]\"\]"
}
puts $file "  \"macros\": \[[join $entries {, }]\]"
puts $file "\}"
close $file

report_design_area
save_stage 2_floorplan
