# scan flops in place of the plain ones, before placement; SDFH keeps the QN output of DFFHQN
set scan_en_net [[$block findBTerm scan_en] getNet]
set enables {}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  lappend enables [$flop findITerm SE]
  incr swapped
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan swap: $swapped flops"

# the scan enable reaches the flops through a tree, rebuilt by location after global placement
enable_tree $scan_en_net [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $enables]
