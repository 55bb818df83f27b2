# Clock arrival of the top's registers by subtree and wire-repair buffers
#
# Reads a top database (IN_DB) after the tree stage with the flow's
# constraints, estimates placement parasitics and groups every top register
# data pin by its capture clock arrival at SS: whether its clock path runs
# through the tree builder's ungated subtree (a buffer named *clk_regs* on the
# way), and how
# many wire-repair buffers (wire*, max_length*) the path holds. Then it lists
# the 40 worst setup endpoints with their capture clock arrival.
# Usage: IN_DB=... DESIGN=ste_top BUILD_DIR=build/ste_top openroad -no_init -exit scripts/clock_spread.tcl
source flow/setup.tcl
source flow/corners.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
define_slow_and_fast_scenes
set ::clock_tree_built 1
read_sdc constraints/ste_top.sdc
set_wire_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
proc chain_names {inst} {
  set names {}
  set iterm [$inst findITerm CLK]
  for {set i 0} {$i < 80} {incr i} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
    if {$drv eq ""} break
    set d [$drv getInst]
    lappend names [$d getName]
    set iterm [$d findITerm A]
    if {$iterm eq "NULL"} { set iterm [$d findITerm CLK] }
    if {$iterm eq "NULL"} break
  }
  return $names
}
set groups {}
foreach path [find_timing_paths -path_delay max -scenes ss -to [all_registers -data_pins] -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [$path pin]]
  set name [get_full_name $cell]
  if {[string match u_lane? $name] || [string match *fakeram* [get_property $cell ref_name]]} continue
  set inst [sta::sta_to_db_inst $cell]
  set chain [chain_names $inst]
  set repairs [llength [lsearch -all -regexp $chain {^(wire|max_length)}]]
  set regs [expr {[lsearch -glob $chain *clk_regs*] >= 0 ? "regs" : "main"}]
  dict lappend groups "$regs $repairs" [sta::time_sta_ui [$path target_clk_delay]]
}
foreach key [lsort [dict keys $groups]] {
  set v [dict get $groups $key]
  puts [format "spread: tree %-4s with %d repair buffers: %5d registers, min %.1f mean %.1f max %.1f" {*}$key [llength $v] [tcl::mathfunc::min {*}$v] [expr {[tcl::mathop::+ {*}$v]/[llength $v]}] [tcl::mathfunc::max {*}$v]]
}
set n 0
foreach inst [$block getInsts] { if {[regexp {^(wire|max_length)} [$inst getName]] && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} { incr n } }
puts "spread: $n repair buffers on clock nets"
# The 40 worst setup endpoints at SS with their capture clock arrival
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 40 -endpoint_path_count 1 -slack_max 0] {
  set start [[$path path] start_path]
  puts [format "worst: slack %7.1f capture clock %6.1f  %s -> %s" [sta::time_sta_ui [$path slack]] \
    [sta::time_sta_ui [$path target_clk_delay]] [get_full_name [$start pin]] [get_full_name [$path pin]]]
}
