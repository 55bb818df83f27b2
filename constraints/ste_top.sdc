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
# cycle (edges 1 2 5). In shift, test_mode, 1 in test, holds the gate open
# and lite_clk follows clk.
#
# The flow times both corners in one session, and there OpenSTA gives a
# generated clock the slow corner's latency up to its gate at the fast corner
# too: at the clock tree stage a lite_clk register read 1,142 ps of clock
# latency at FF with both corners loaded and 751 ps with FF alone, so the
# flow saw hold misses of -555 ps that sign-off, one corner at a time, puts
# at -123 ps, and gave up repairing them. The flow therefore leaves lite_clk
# out: clk reaches the lite_clk registers through the gate, at each corner's
# own latency, and the two-cycle paths of the lite_clk registers get their
# cycle back by multicycle paths below. Sign-off creates the clock.
set lite_edges [dict get {func {1 2 5} shift {1 2 3}} $mode]
set lite_gate [get_pins -hierarchical *lite*/GCLK]
if {[info exists ::env(SIGNOFF_MODE)]} {
  create_generated_clock -name lite_clk -source [get_ports clk] -edges $lite_edges $lite_gate
}

# Uncertainty and propagation
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold into the lanes in the flow
# Paths that end on a lane's pins get 25 ps more hold uncertainty in the
# flow. The first whole sign-off run of the top read hold at FF 20 ps worse
# than the flow at these pins (-21.1 ps against -1.3 ps at global route), and
# the flow's hold margin did not reach them: global route's repair left
# 2,283 endpoints under its 15 ps margin, with 11 buffers, while it does
# repair to zero slack. Sign-off keeps the 8 ps of the limits.
# A pin's uncertainty replaces the clock's for both checks, so it is set for
# both here; with the hold figure alone the flow timed lane inputs with no
# setup uncertainty, 33 ps better than sign-off.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_clock_uncertainty 33 [get_pins u_lane*/clk]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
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
  # The test controls change only with the 10 ns shift clock or not at
  # all, so the flow gives their paths about 10 ns and keeps hold on the
  # same edge; sign-off holds scan_en in both modes and test_mode in the
  # functional mode. Paths into lite_clk registers count lite_clk cycles,
  # so they get their own multipliers; counted in clk cycles they would
  # move the hold check eight lite_clk cycles late.
  # The lanes' scan ports (scan_in and scan_out 19 to 4) pass AND gates
  # with test_mode inside the lanes, so sign-off times them in the shift
  # mode alone, and the flow gives them 10 ns too. The top's own chains
  # (scan_in and scan_out 3 to 0) keep one cycle: in func mode sign-off
  # still times scan_in to a chain's first SI pin and the last register to
  # scan_out against their port budgets, whatever scan_en holds. With 10 ns
  # in the flow, the path from scan_in[1] to the top's chain 1, whose first
  # register stood about 430 um from the port, was never repaired and
  # missed setup by 154.3 ps at SS in sign-off.
  set lane_scan_in [get_ports [lmap bit {4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} { string cat scan_in\[ $bit \] }]]
  set lane_scan_out [get_ports [lmap bit {4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} { string cat scan_out\[ $bit \] }]]
  set test_inputs [concat [get_ports {test_mode scan_en}] $lane_scan_in]
  set_multicycle_path -setup -end 9 -from $test_inputs -to [get_clocks clk]
  set_multicycle_path -hold -end 8 -from $test_inputs -to [get_clocks clk]
  set_multicycle_path -setup -end 9 -to $lane_scan_out
  set_multicycle_path -hold -end 8 -to $lane_scan_out

  # The lite_clk registers in the flow
  # They are the registers whose clock comes through the lite_clk gate, by
  # way of clock buffers and the register interface's own clock gates, and
  # those gates' enable checks end the same paths.
  # lite_clk rises on every other clk edge (edges 1 2 5), so paths between
  # these registers, and between them and the register interface's ports,
  # which sign-off times against lite_clk, have two clk cycles. Paths between
  # them and clk registers keep one cycle, as sign-off's edges give them.
  # Sign-off checks these paths on the generated clock, without these
  # multicycle paths.
  set lite_registers {}
  set lite_gates {}
  set pending [list $lite_gate]
  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {[string match ICG* $ref] && [get_property $load lib_pin_name] eq "CLK"} {
        lappend lite_gates $cell
        lappend pending [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
      } elseif {[regexp {^(BUF|HB|CKINV|INV)} $ref]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pending $output
        }
      } elseif {[get_property $load lib_pin_name] eq "CLK"} {
        lappend lite_registers $cell
      }
    }
  }
  if {![llength $lite_registers]} {
    error "no register found behind the lite_clk gate"
  }
  set lite_inputs [get_ports -filter "direction == input" {s_axil_* irq}]
  set lite_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
  set lite_ends [concat $lite_registers $lite_gates]
  set_multicycle_path -setup 2 -from $lite_registers -to $lite_ends
  set_multicycle_path -hold 1 -from $lite_registers -to $lite_ends
  set_multicycle_path -setup 2 -from $lite_inputs -to $lite_ends
  set_multicycle_path -hold 1 -from $lite_inputs -to $lite_ends
  set_multicycle_path -setup 2 -from $lite_registers -to $lite_outputs
  set_multicycle_path -hold 1 -from $lite_registers -to $lite_outputs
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
if {[info exists ::env(SIGNOFF_MODE)]} {
  set outside_lite [at_mean_arrival lite_clk]
} else {
  set outside_lite $outside
}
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
