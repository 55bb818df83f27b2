# Standard-cell power of one activity window

set corner $::env(CORNER)
sta::set_thread_count $::env(THREADS)
puts "idle_power: corner $corner, activity $::env(ACTIVITY)"
source [file dirname [info script]]/flat_design.tcl
read_corner_cells $corner

# Link the top with its four lanes
set lanes [link_flat $::env(LANE_NETLIST) $::env(TOP_NETLIST)]
read_flat_parasitics idle_power $lanes

# Read the functional constraints
set ::clock_tree_built $::env(TREE_BUILT)
source constraints/ste_top.sdc

# Annotate the window's activity
read_saif -scope ste_tb/dut $::env(ACTIVITY)
report_activity_annotation

# Count the standard-cell output pins whose activity came from the file
# The origin is the one that report_power uses. An annotated pin that the
# activity pass never reaches (behind an SRAM output) counts as unannotated,
# and so does a pin of the ungated clock tree, which keeps the clock's activity.
proc count_annotated {level cells} {
  set pins 0
  set annotated 0
  set constant 0
  set clock 0
  set open 0
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr open
      continue
    }
    incr pins
    switch [lindex [get_property $pin activity] 2] {
      saif { incr annotated }
      constant { incr constant }
      clock { incr clock }
    }
  }
  puts "idle_power: ANNOTATION $level output_pins $pins annotated $annotated constant $constant\
    clock $clock unconnected $open"
}

puts "idle_power: LEVELS ste_top $lanes"
count_annotated ste_top [get_cells -filter "ref_name != ste_lane && is_memory == 0" *]
foreach lane $lanes {
  count_annotated $lane [get_cells -filter "is_memory == 0" $lane/*]
}

# Report power by group
report_power
lassign [sta::design_power [sta::cmd_scene]] \
  internal switching leakage total \
  seq_internal seq_switching seq_leakage sequential \
  comb_internal comb_switching comb_leakage combinational \
  clock_internal clock_switching clock_leakage clock \
  macro_internal macro_switching macro_leakage macro \
  pad_internal pad_switching pad_leakage pad
set cells [expr {($total - $macro - $pad) * 1e3}]
puts [format "idle_power: RESULT cells_mw %.4f clock_mw %.4f sequential_mw %.4f combinational_mw %.4f macro_mw %.4f" \
  $cells [expr {$clock * 1e3}] [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] [expr {$macro * 1e3}]]
