# Fulmar-STE lane constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 1111 shift 10000} $mode]

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Test controls
# Sign-off holds scan_en at each mode's value, and test_mode at 0 in the
# functional mode. In the shift mode test_mode stays free: it is the test
# enable of every clock gate, and OpenSTA passes no clock edge through an
# ICG whose SE is held at 1, so a constant 1 would leave every register
# behind a gate untimed. Free, it lets the clock through every gate, and
# every scan shift path, the scan ports included, is timed. The flow runs
# without SIGNOFF_MODE and leaves both free, so hold repair also covers the
# scan shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set shift [expr {$mode eq "shift"}]
  set_case_analysis $shift [get_ports scan_en]
  if {!$shift} {
    set_case_analysis 0 [get_ports test_mode]
  }
} else {
  # The test controls and scan ports change only with the 10 ns shift clock
  # or not at all, so the flow gives their paths nine core cycles and keeps
  # hold on the same edge.
  set_multicycle_path -setup 9 -from [get_ports {test_mode scan_en scan_in*}]
  set_multicycle_path -hold 8 -from [get_ports {test_mode scan_en scan_in*}]
  set_multicycle_path -setup 9 -to [get_ports scan_out*]
  set_multicycle_path -hold 8 -to [get_ports scan_out*]
}

# Port drivers and loads
# The lane views are written without a driving cell, because
# write_timing_model would add the clock port's driver to every arc.
if {![info exists ::ste_views] || !$::ste_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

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
# Every lane port gets 60% of the period outside the lane.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
