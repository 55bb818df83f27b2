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
