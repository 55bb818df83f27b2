# Hold of the scan shift paths in place, both levels flat
#
# Usage: CORNER=FF TOP_NETLIST=... LANE_NETLIST=... TOP_SPEF=... LANE_SPEF=...
#   TREE_BUILT=1 THREADS=4 [HOLD_UNCERTAINTY_PS=60] sta -exit scripts/flat_shift_hold.tcl
#
# The lanes' scan shift paths keep a smaller hold margin at global route
# than their functional paths (flow/grt.tcl), and only the lane's own
# sign-off times them; the top's sign-off sees the lanes through their
# views. This run times the hold of every path into a scan input (SI) from a
# register on clk, with both levels' netlists and sign-off parasitics, in
# the shift mode. Paths launched on lite_clk are counted apart and not
# judged: in this session the generated clock starts at its gate with no
# source latency (a lite_clk register read its clock 95 ps after the gate,
# some 400 ps early), so their hold reads several hundred ps short.

set corner $::env(CORNER)
sta::set_thread_count $::env(THREADS)
source [file dirname [info script]]/flat_design.tcl
set lanes [open_flat_design flat_shift_hold $corner]
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built $::env(TREE_BUILT)
source constraints/ste_top.sdc
if {$mode ne "shift"} {
  puts "flat_shift_hold: FAIL the constraints were read in mode $mode"
  exit 1
}
# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so with test_mode at 1 the lanes' registers, all behind such
# gates, were left untimed. test_mode is left free here, which times the
# clock through every gate; scan_en stays at 1.
unset_case_analysis [get_ports test_mode]

# The self-test widens the hold uncertainty until the check must fail
if {[info exists ::env(HOLD_UNCERTAINTY_PS)] && $::env(HOLD_UNCERTAINTY_PS) ne ""} {
  set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY_PS) [all_clocks]
  puts "flat_shift_hold: hold uncertainty set to $::env(HOLD_UNCERTAINTY_PS) ps"
}

set scan_inputs [get_pins -hierarchical */SI]
set inside 0
foreach pin $scan_inputs {
  if {[string match u_lane*/* [get_full_name $pin]]} {
    incr inside
  }
}
puts "flat_shift_hold: $corner, [llength $scan_inputs] scan inputs, $inside of them in the lanes"
if {$inside == 0 || $inside == [llength $scan_inputs]} {
  puts "flat_shift_hold: FAIL scan inputs not found at both levels"
  exit 1
}

# Worst hold into the scan inputs, by level, launched on clk
set rows {}
foreach path_end [find_timing_paths -from [get_clocks clk] -to $scan_inputs -path_delay min \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set name [get_full_name [$path_end pin]]
  set level [expr {[string match u_lane*/* $name] ? "lanes" : "top"}]
  set slack [sta::time_sta_ui [$path_end slack]]
  dict lappend rows $level $slack
}
set failed 0
foreach level {lanes top} {
  if {![dict exists $rows $level]} {
    puts "flat_shift_hold: FAIL no path into a scan input of the $level"
    exit 1
  }
  set slacks [lsort -real [dict get $rows $level]]
  set under [llength [lsearch -all -inline -exact -real [lmap slack $slacks { expr {$slack < 5.0} }] 1]]
  set negative [llength [lsearch -all -inline -exact -real [lmap slack $slacks { expr {$slack < 0.0} }] 1]]
  puts [format "flat_shift_hold: %s, %d scan inputs timed from clk, worst hold %.1f ps, %d under 5 ps, %d negative" \
    $level [llength $slacks] [lindex $slacks 0] $under $negative]
  if {$negative} {
    set failed 1
  }
}
report_checks -from [get_clocks clk] -to $scan_inputs -path_delay min -format full_clock_expanded -digits 1

# Paths launched on lite_clk, counted apart
set lite [find_timing_paths -from [get_clocks lite_clk] -to $scan_inputs -path_delay min \
            -group_path_count 100000 -endpoint_path_count 1]
puts "flat_shift_hold: [llength $lite] scan inputs timed from lite_clk, not judged"

puts "flat_shift_hold: [expr {$failed ? "FAIL" : "PASS"}] $corner"
exit $failed
