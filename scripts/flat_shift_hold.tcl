# Hold of the scan shift paths in place, both levels flat
#
# Usage: CORNER=FF TOP_NETLIST=... LANE_NETLIST=... TOP_SPEF=... LANE_SPEF=...
#   TREE_BUILT=1 THREADS=4 [HOLD_UNCERTAINTY_PS=60] sta -exit scripts/flat_shift_hold.tcl
#
# The lanes' scan shift paths keep a smaller hold margin at global route
# than their functional paths (flow/grt.tcl), and a lane's hold reads a few
# ps worse flat than alone. This run times the hold of every path into a
# scan input (SI), from clk and from lite_clk, with both levels' netlists
# and sign-off parasitics, in the shift mode of the constraints, and judges
# every one.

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

# The self-test widens the hold uncertainty until the check must fail
if {[info exists ::env(HOLD_UNCERTAINTY_PS)] && $::env(HOLD_UNCERTAINTY_PS) ne ""} {
  set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY_PS) [all_clocks]
  puts "flat_shift_hold: hold uncertainty set to $::env(HOLD_UNCERTAINTY_PS) ps"
}

# Count the scan inputs of each level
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

# Worst hold into each scan input, by level and launching clock
set rows {}
set timed {}
foreach path_end [find_timing_paths -to $scan_inputs -path_delay min \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set name [get_full_name [$path_end pin]]
  set level [expr {[string match u_lane*/* $name] ? "lanes" : "top"}]
  set clock [get_property [get_property $path_end startpoint_clock] full_name]
  set slack [sta::time_sta_ui [$path_end slack]]
  dict lappend rows "$level $clock" $slack
  dict set timed $name 1
}

# Judge every scan input
set failed 0
foreach level {lanes top} {
  if {![llength [dict keys $rows "$level *"]]} {
    puts "flat_shift_hold: FAIL no path into a scan input of the $level"
    exit 1
  }
}
foreach key [lsort [dict keys $rows]] {
  set slacks [lsort -real [dict get $rows $key]]
  set under [llength [lsearch -all -inline -exact -real [lmap slack $slacks { expr {$slack < 5.0} }] 1]]
  set negative [llength [lsearch -all -inline -exact -real [lmap slack $slacks { expr {$slack < 0.0} }] 1]]
  puts [format "flat_shift_hold: %s, %d scan inputs timed, worst hold %.1f ps, %d under 5 ps, %d negative" \
    $key [llength $slacks] [lindex $slacks 0] $under $negative]
  if {$negative} {
    set failed 1
  }
}

# Every scan input must be timed, unless a tie cell drives it
# A gate that stops the clock leaves the scan inputs behind it untimed.
set tied 0
set untimed {}
foreach pin $scan_inputs {
  set name [get_full_name $pin]
  if {[dict exists $timed $name]} {
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    incr tied
  } else {
    lappend untimed $name
  }
}
puts "flat_shift_hold: [dict size $timed] of [llength $scan_inputs] scan inputs timed, $tied tied to a constant"
if {[llength $untimed]} {
  puts "flat_shift_hold: FAIL [llength $untimed] scan inputs have no hold path, for example [lrange $untimed 0 4]"
  set failed 1
}
report_checks -to $scan_inputs -path_delay min -format full_clock_expanded -digits 1

puts "flat_shift_hold: [expr {$failed ? "FAIL" : "PASS"}] $corner"
exit $failed
