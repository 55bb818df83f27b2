# Scan insertion

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/chains.tcl
read_db $out/3_pdn.odb
keep_to_approved_cells
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# Swap flops for scan flops
# OpenROAD's scan_replace crashes on this kit, so each DFFHQN is replaced by
# the SDFH of the same drive and Vt, pin for pin.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive tag]} continue
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$tag] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  lappend flops $scan
}
puts "scan: [llength $flops] flops replaced"

# Stitch four chains in name order
# The place stage stitches them again by location.
set named [lsort -dictionary -index 0 [lmap flop $flops { list [$flop getName] $flop }]]
set size [expr {([llength $named] + 3) / 4}]
set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  set members [lrange $named [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
  lappend chains [lmap pair $members { lindex $pair 1 }]
}
stitch_chains $block $chains

# Move clock gate test enables to test_mode
# Synthesis tied them low. Gates from the RTL wrapper already have theirs.
set moved 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $test_mode} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
  $se disconnect
  $se connect $test_mode
  lappend tie_nets $net
  incr moved
}
remove_dead_ties $block $tie_nets
puts "scan: $moved clock gate test enables on test_mode"

# Connect the new cells' supplies
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

report_utilization 4_scan

write_db $out/4_scan.odb
