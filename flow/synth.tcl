yosys -import

set design duxbury_pbc
set build $::env(BUILD_DIR)
set libdir $build/lib
set units $::env(SYNTH_UNITS)
set period_ps 1250

# low-Vt mapping; repair may take super-low-Vt cells later
set libs {}
foreach group {AO OA SIMPLE} {
  lappend libs $libdir/asap7sc7p5t_${group}_LVT_SS_nldm_211120.lib
}
lappend libs $libdir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib
set seq_lib $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend libs $seq_lib
set macro_libs {}
foreach cell {fakeram7_128x64 fakeram7_256x32 fakeram7_256x34} {
  lappend macro_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$cell.lib
}

# DFFHQx4 has no scan twin
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*} {
  lappend dont_use -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

foreach lib [concat $libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# units stay modules through mapping, so that every cell keeps its unit's prefix
set unit_modules {}
foreach unit $units {
  set module [string trim [tee -q -s result.string select -list-mod $design/$unit %M]]
  if {$module eq ""} {
    puts "unit $unit: not in the design"
    continue
  }
  setattr -mod -set keep_hierarchy 1 $module
  lappend unit_modules $module
}

synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# flops named after their registers
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

# ABC's merged Liberty stays with the run, not in a cache in /tmp shared by every checkout
libcache -scl -dir $libdir

set constr $build/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -D $period_ps -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use -constr $constr
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# cell counts by unit, then one flat netlist
tee -o $build/reports/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
# mapped cells get public names, which flatten prefixes with the instance path. splitnets adds its wires
# in the order of their memory addresses, which changes from run to run, so the names are given in
# sorted order for a netlist that repeats
sort
yosys rename -enumerate -pattern cell_% {*}$unit_modules
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat_flat.txt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
