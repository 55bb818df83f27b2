# Lane clock trunk

# Add a clock buffer at a point, fed from a net, and return its output net
set trunk_master [string cat BUFx12f_ASAP7_75t_ [lindex $vt_tags 0]]
set delay_master [string cat BUFx4_ASAP7_75t_ [lindex $vt_tags 0]]
proc add_clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Drive a set of pins through a balanced tree of buffers
# The pins are split in halves along their longer spread until each group is
# small, and every group gets a buffer at its centre, so each pin sees the
# same number of stages.
proc drive_pins {name input pins} {
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set net [add_clock_buffer $name $::trunk_master $x $y $input]
  if {[llength $pins] <= 1} {
    foreach pin $pins {
      $pin connect $net
    }
    return
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -real -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] < [lindex [$b getAvgXY] $axis] ? -1 : 1}
  }} $axis] $pins]
  set half [expr {[llength $sorted] / 2}]
  drive_pins ${name}_0 $net [lrange $sorted 0 [expr {$half - 1}]]
  drive_pins ${name}_1 $net [lrange $sorted $half end]
}

# Feed the lane gates from the clock port
set port_net [[$block findBTerm clk] getNet]
set tree_roots [lmap iterm [$port_net getITerms] { $iterm getInst }]
set gate_pins [lmap gate $lane_gates { $gate findITerm CLK }]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [$port_box xMax]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set xs [lmap pin $gate_pins { lindex [$pin getAvgXY] 1 }]
set ys [lmap pin $gate_pins { lindex [$pin getAvgXY] 2 }]
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

# Run a repeated trunk from the port to the centre of the gates
# Repeaters stand about 60 um apart, along the port's row and then up or down.
set length [expr {abs($centre_x - $port_x) + abs($centre_y - $port_y)}]
set steps [expr {max(1, int(ceil($length / 60000.0)))}]
set trunk $port_net
for {set step 0} {$step < $steps} {incr step} {
  set along [expr {$length * $step / $steps}]
  set run_x [expr {abs($centre_x - $port_x)}]
  if {$along <= $run_x} {
    set x [expr {$port_x + ($centre_x > $port_x ? 1 : -1) * $along}]
    set y $port_y
  } else {
    set x $centre_x
    set y [expr {$port_y + ($centre_y > $port_y ? 1 : -1) * ($along - $run_x)}]
  }
  set trunk [add_clock_buffer lane_trunk$step $trunk_master [expr {max($x, $port_x + 1000)}] $y $trunk]
}
drive_pins lane_clock $trunk $gate_pins
detailed_placement

# Read the lanes' insertion delay from their slow view
set view [open $::env(LANE_DIR)/views/ste_lane_ss.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> lane_insertion]} {
  error "no max_clock_tree_path in the lane's slow view"
}
puts [format "cts: lane insertion delay %.1f ps at SS" $lane_insertion]

# Measure the clock at the lane pins and at the top's registers
set ::clock_tree_built 1
read_sdc constraints/$design.sdc

proc mean_register_arrival {} {
  set arrivals {}
  foreach path [find_timing_paths -path_delay min -scenes ss -to [all_registers -data_pins] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set inst [get_full_name [get_cells -of_objects [$path pin]]]
    if {[string match u_lane? $inst] || [string match *fakeram* [get_property [get_cells $inst] ref_name]]} continue
    lappend arrivals [sta::time_sta_ui [$path target_clk_delay]]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc lane_register_arrival {} {
  set total 0.0
  foreach index {0 1 2 3} {
    set path [lindex [find_timing_paths -path_delay min -scenes ss -to [get_pins u_lane$index/*] -group_path_count 1] 0]
    set total [expr {$total + [sta::time_sta_ui [$path target_clk_delay]]}]
  }
  return [expr {$total / 4 + $::lane_insertion}]
}

# Delay the top's tree until its registers meet the lanes' registers
# Buffers go in one at a time between the port and the tree's root, next to
# the port, and stop within 10 ps of the lanes.
set root_pins [lmap inst $tree_roots { $inst findITerm A }]
set chain 0
while {1} {
  estimate_parasitics -placement
  set top_arrival [mean_register_arrival]
  set lane_arrival [lane_register_arrival]
  puts [format "cts: %d delay buffers, top registers %.1f ps, lane registers %.1f ps" $chain $top_arrival $lane_arrival]
  if {$top_arrival >= $lane_arrival - 10.0 || $chain >= 24} break
  insert_buffer -buffer_cell $delay_master -net [$port_net getName] \
    -load_pins [lmap pin $root_pins { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }] \
    -location [list [expr {$port_x / 1000.0 + 2.0}] [expr {$port_y / 1000.0}]] -buffer_name clock_delay$chain
  detailed_placement
  set root_pins [list [[$block findInst clock_delay$chain] findITerm A]]
  incr chain
}
