# Standard-cell power of one activity window

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
sta::set_thread_count $::env(THREADS)
puts "idle_power: corner $corner, activity $::env(ACTIVITY)"

# Read the cells of the power corner
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the top with its four lanes
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ste_top

# Read parasitics, one lane file for every copy
if {$::env(TOP_SPEF) eq "none"} {
  puts "idle_power: no parasitics read, wires have no load"
} else {
  read_spef $::env(TOP_SPEF)
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}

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
