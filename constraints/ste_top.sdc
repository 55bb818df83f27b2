# Fulmar-STE top constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1111 shift 10000} $mode]

# Core clock
create_clock -name clk -period $period [get_ports clk]

# Register interface clock
# lite_clk is clk through the gate that lite_clk_en opens in every other
# cycle (edges 1 2 5). In shift, test_mode holds the gate open and lite_clk
# follows clk.
set lite_edges [dict get {func {1 2 5} shift {1 2 3}} $mode]
set lite_gate [get_pins -hierarchical *lite*/GCLK]
create_generated_clock -name lite_clk -source [get_ports clk] -edges $lite_edges $lite_gate

# Uncertainty and propagation
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Sign-off holds test_mode and scan_en at each mode's values. The flow runs
# without SIGNOFF_MODE and leaves them free, so hold repair also covers the
# scan shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set shift [expr {$mode eq "shift"}]
  set_case_analysis $shift [get_ports test_mode]
  set_case_analysis $shift [get_ports scan_en]
} else {
  # The test controls and scan ports change only with the 10 ns shift clock
  # or not at all, so the flow gives their paths about 10 ns and keeps hold
  # on the same edge. Paths into lite_clk registers count lite_clk cycles,
  # so they get their own multipliers; counted in clk cycles they would
  # move the hold check eight lite_clk cycles late.
  set test_inputs [get_ports {test_mode scan_en scan_in*}]
  set_multicycle_path -setup -end 9 -from $test_inputs -to [get_clocks clk]
  set_multicycle_path -hold -end 8 -from $test_inputs -to [get_clocks clk]
  set_multicycle_path -setup -end 5 -from $test_inputs -to [get_clocks lite_clk]
  set_multicycle_path -hold -end 4 -from $test_inputs -to [get_clocks lite_clk]
  set_multicycle_path -setup -end 9 -to [get_ports scan_out*]
  set_multicycle_path -hold -end 8 -to [get_ports scan_out*]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Keep every pin to the cells' 320 ps slew
# The lanes' timing views give their inputs scalar setup and hold checks and
# no slew limit, so without a limit of the design's own a lane input was
# left with 1,105 ps at the end of a 200 um wire.
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The SRAMs have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets
proc set_port_budget {patterns clock_words budget} {
  # Warn on a pattern that matches nothing
  get_ports $patterns

  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$clock_words -max $budget $inputs
    set_input_delay {*}$clock_words -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock_words -max $budget $outputs
    set_output_delay {*}$clock_words -min 0 $outputs
  }
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_lite [at_mean_arrival lite_clk]
set image [dict get {func 444 shift 3000} $mode]
set plane [dict get {func 555 shift 3000} $mode]
set lite [dict get {func 1000 shift 3000} $mode]
set other [dict get {func 555 shift 3000} $mode]

# Image streams
set_port_budget {s_left_* s_right_*} $outside $image

# Plane streams
set_port_budget {s_plane_* m_plane_*} $outside $plane

# Register interface
set_port_budget {s_axil_* irq} $outside_lite $lite

# Clock phase, reset and test
set_port_budget {rst_n lite_clk_en test_mode scan_en scan_in* scan_out*} $outside $other
