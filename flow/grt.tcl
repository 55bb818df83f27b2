# Global routing and repair

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_db $out/6_cts.odb
set block [ord::get_db_block]
set reports $out/reports

# Load both corners and the built tree's constraints
define_slow_and_fast_scenes
keep_to_approved_cells
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_wire_parasitics
set_wire_rc -clock -layer M5

# Set the routing layers
# The lane keeps to M6 so that the top can cross it on M7.
# The router gives the clock range only to clock nets without a register
# pin. At the top those keep to M4 and above, near the M5 that the tree was
# built for: on M2 and M3 the root net of its register tree ran 150 um at
# twice M5's resistance.
set top_layer [dict get {ste_lane M6 ste_top M7} $design]
set clock_layers [dict get {ste_lane M2-M6 ste_top M4-M7} $design]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Route globally
# global_route stops with an error on any overflow left after its
# congestion iterations, and writes the congestion report first. At the top
# the layers are assigned by resistance as well: on the a73d4e4 top one
# plane row net of 300 um from its register to u_lane3 took 615 ps of wire
# at SS before repair, and after repair the same run of some 460 um took
# 680 ps through twelve small buffers. The incremental routes after each
# repair take the option too, so that the nets a repair changes get their
# layers in the same way. In the run that had it on the full routes alone,
# a plane output path that the repair had taken to +10.1 ps read -70.3 ps
# once its nets were routed again.
set route_options [dict get {ste_lane {} ste_top {-resistance_aware}} $design]
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/7_route_congestion.rpt -verbose {*}$route_options
estimate_parasitics -global_routing
report_slack global_route

# Repair on global route parasitics
# The margins cover the few ps between these parasitics and sign-off's
# extraction, where a lane missed setup by 11 ps and slew by 1.6 ps. The
# hold margin comes from the make command for each level (see the Makefile).
set hold_margin $::env(GRT_HOLD_MARGIN)

# Scan shift paths keep a margin of their own
# The hold margin allows for flat timing, which reads a lane's functional
# hold a few ps worse than the lane alone. A scan shift path from one
# register's QN to the next one's SI inside a lane is timed in the shift mode
# by the lane's sign-off and, with both levels flat, by make flat-shift-hold,
# where the release 1.1 rebuild read +10.1 ps at FF. In the clean rebuild at
# 99f05fe, 3,633 of the lane's 4,781 hold buffers (248 of 344 um2) stood on
# such paths, and the lane's final utilization read 56.05% against the
# floorplan check's 56%. Those paths keep the margin between these
# parasitics and sign-off's extraction alone (the lane read +0.6 ps of hold
# at sign-off after an 8 ps margin here) and a few ps more: the functional
# paths are repaired first with the SI pins' hold checks set aside, and the
# SI pins then join at their own margin.
set shift_hold_margin $::env(GRT_SHIFT_HOLD_MARGIN)
# Instance names hold brackets, so the pins are found by a pattern and
# counted against the scan flops.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set si_pins [get_pins -hierarchical */SI]
if {[llength $si_pins] != $scan_flops} {
  error "grt: [llength $si_pins] SI pins found for $scan_flops scan flops"
}
puts "grt: [llength $si_pins] scan inputs, hold margin $hold_margin ps, on scan inputs $shift_hold_margin ps"

proc repair_on_global_route {} {
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 10 -repair_tns 100
  if {$::shift_hold_margin < $::hold_margin && [llength $::si_pins]} {
    set_false_path -hold -to $::si_pins
    repair_timing -hold -hold_margin $::hold_margin
    unset_path_exceptions -hold -to $::si_pins
    repair_timing -hold -hold_margin $::shift_hold_margin
  } else {
    repair_timing -hold -hold_margin $::hold_margin
  }
  detailed_placement
}

# Whether a hold buffer feeds scan inputs alone
# Its fanout is followed through further hold buffers.
proc feeds_scan_inputs_only {inst} {
  set frontier [list [[$inst findITerm Y] getNet]]
  set loads 0
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend frontier [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        incr loads
      } else {
        return 0
      }
    }
  }
  return [expr {$loads > 0}]
}
# Take hold buffers down to the smallest size that keeps the margins
# Hold repair inserts the buffer with the most delay for its area, HB4xp67,
# on every short path, however little it lacks. In the lane of the clean
# rebuild at 68c3682 the 4,781 hold buffers, all HB4xp67 and 3,632 of them
# on scan shift paths into SI pins, took 488 um2, 6.7 points of the lane's
# final 58.0% utilization, where the floorplan check allows 56%. At FF most
# of their paths had 40 to 60 ps of hold slack against the 10 ps that the
# lane keeps, and an HB1xp67 in place of an HB4xp67 gives up 28.5 ps on
# average there (53.3 ps at SS, where the slack is larger still). So each
# hold buffer goes to the smallest size whose paths keep the hold margin at
# both corners (the scan inputs' own margin where it feeds them alone) and
# the setup margin at SS, or stays as it is.
proc downsize_hold_buffers {hold_margin shift_hold_margin setup_margin} {
  set sizes {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match hold* $name] || ![regexp {^HB4xp67_ASAP7_75t_(\w+)$} $master -> vt]} continue
    set margin [expr {[feeds_scan_inputs_only $inst] ? $shift_hold_margin : $hold_margin}]
    set kept 4
    foreach size {1 2 3} {
      replace_cell $name HB${size}xp67_ASAP7_75t_$vt
      set hold [get_property [get_pins $name/Y] slack_min]
      set setup [get_property [get_pins $name/Y] slack_max]
      if {[string is double -strict $hold] && [string is double -strict $setup] &&
          $hold >= $margin && $setup >= $setup_margin} {
        set kept $size
        break
      }
    }
    if {$kept == 4} {
      replace_cell $name $master
    }
    dict incr sizes HB${kept}xp67
  }
  puts "grt: hold buffers by size after sizing down: [lsort -stride 2 $sizes]"
  detailed_placement
}

# The top repairs outside incremental routing, in which repair_timing stopped
# with GRT-0229 (an edge usage of 65535), and then routes again in full; its
# steps are in a file of their own.
if {$design eq "ste_top"} {
  source [file dirname [info script]]/grt_top.tcl
} else {
  global_route -start_incremental
  repair_on_global_route
  downsize_hold_buffers $::hold_margin $::shift_hold_margin 10
  global_route -end_incremental -congestion_report_file $reports/7_route_congestion_repair.rpt
}
check_placement -verbose
estimate_parasitics -global_routing
report_slack global_route_repaired

# Repair antennas on the global route
# Diodes go in before detailed routing so that it routes them in one pass.
repair_antennas -iterations 5 -ratio_margin 20
detailed_placement
check_placement -verbose
global_route -start_incremental {*}$route_options
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_antenna.rpt {*}$route_options
estimate_parasitics -global_routing
report_slack global_route_antenna
report_tns > $reports/7_grt_tns.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/7_grt_paths_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/7_grt_paths_hold.txt
report_utilization 7_grt
report_cell_usage -verbose -file $reports/7_grt_cells.txt

# Save the database and the route guides for detailed routing
write_db $out/7_grt.odb
write_guides $out/7_grt.guide
