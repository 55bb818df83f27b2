# Lane clock trunk

source [file dirname [info script]]/chains.tcl

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Add a clock buffer at a point, fed from a net, and return its output net
# Delay goes in as the smallest approved buffer, whose power is a fraction of
# a BUFx12f's. At e2e3aa1 some 140 BUFx12f served as delay, 106 of them on
# port registers, and those alone moved the idle ratio from 0.126 to 0.152.
set trunk_master [string cat BUFx12f_ASAP7_75t_ [lindex $vt_tags 0]]
set delay_master [string cat BUFx2_ASAP7_75t_ [lindex $vt_tags 0]]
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
# same number of stages. Runs longer than the repeater step get repeaters.
proc drive_pins {name input from pins} {
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign $from from_x from_y
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set steps [expr {int(ceil($length / $::repeat_step))}]
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set input [add_clock_buffer ${name}_repeat$step $::trunk_master \
      [expr {$from_x + $fraction * ($x - $from_x)}] [expr {$from_y + $fraction * ($y - $from_y)}] $input]
  }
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
  drive_pins ${name}_0 $net [list $x $y] [lrange $sorted 0 [expr {$half - 1}]]
  drive_pins ${name}_1 $net [list $x $y] [lrange $sorted $half end]
}

# Buffer the tree builder's long clock wires
# Its own repair allows wires of about 200 um. At the top it hung three
# registers of the plane distribution's input hold register on leaf buffers
# 95 and 127 um away, which gave them 95 to 145 ps of clock slew at SS at
# this stage and 108.4 ps at TT in sign-off, against a limit of 60 ps. With
# wires of at most 50 um their slew was 32 ps at SS. This runs before the
# lane gates and the SRAMs join the tree, so it touches only the tree
# builder's nets, and the balancing below sees its buffers.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50

# Size up the lane gates
# An ICGx1 gives the lane's clock pin a slew of about 250 ps, so each gate
# becomes an ICGx5 where it stands.
foreach gate $lane_gates {
  $gate swapMaster [[ord::get_db] findMaster [string cat ICGx5_ASAP7_75t_ [lindex $vt_tags 0]]]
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
# Repeaters stand 30 um apart, along the port's row and then up or down.
# At 60 um, routed on the lower metals, a stage took up to 74 ps at FF
# against the 20 ps that the tree stage estimates.
set length [expr {abs($centre_x - $port_x) + abs($centre_y - $port_y)}]
set repeat_step 30000.0
set steps [expr {max(1, int(ceil($length / $repeat_step)))}]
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
drive_pins lane_clock $trunk [list $centre_x $centre_y] $gate_pins

# Collapse the placement's wire buffers ahead of the tree's roots
# Placement buffered the long clock net before the tree existed. Without
# them the port drives the roots directly, which are then moved below.
set roots {}
set loads [lsearch -all -inline -not -exact $tree_roots [$block findInst lane_trunk0]]
while {[llength $loads]} {
  set inst [lindex $loads 0]
  set loads [lrange $loads 1 end]
  if {![string match wire* [$inst getName]]} {
    lappend roots $inst
    continue
  }
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $port_net
      lappend loads [$iterm getInst]
    }
  }
  puts "cts: removed [$inst getName] from the clock net"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Hang the line buffer SRAMs on a branch of the trunk's end
# They sit over the middle lanes, far from any ungated branch of the top's
# tree, so they get a balanced branch of their own, delayed below to about
# 40 ps ahead of the top's registers. The general step that follows then
# has no SRAM left to hang.
set sram_pins [lmap inst $srams { $inst findITerm clk }]
set sram_net [add_clock_buffer sram_clock $trunk_master $centre_x [expr {$centre_y + 6000}] $trunk]
drive_pins sram_clock_tree $sram_net [list $centre_x [expr {$centre_y + 6000}]] $sram_pins
set srams {}

# Feed the tree's roots from the trunk's end
# The lanes' branch and the top's register tree then share the trunk from
# the port, and the delay that balances them sits at the branch point.
set root_pins [lmap inst $roots { $inst findITerm A }]
foreach pin $root_pins {
  $pin disconnect
  $pin connect $trunk
}
detailed_placement

# Read the lanes' mean register clock arrival from their slow view's side file
# The view's longest clock tree path served here until 68c3682. The lane's
# registers are spread over some 90 ps, and in that clean rebuild, balanced
# here with the longest path 25.7 ps behind the top's registers, the lanes'
# registers ran 18.3 ps before the top's on average at SS in flat timing
# (18.7 ps at FF). Flat timing takes the port budgets' reference from the
# mean of all registers, the lanes' among them, so its stream input hold
# read 8.6 ps short at FF where sign-off, which counts the top's registers
# alone, passed them, and the plane rows into u_lane3 lost the same
# picoseconds of setup.
set view [open $::env(LANE_DIR)/views/ste_lane_ss.clock]
set text [read $view]
close $view
if {![regexp {mean ([0-9.]+)} $text -> lane_insertion]} {
  error "no mean clock arrival in the lane's slow view's side file"
}
puts [format "cts: lane registers %.1f ps behind the lane clock pin on average at SS" $lane_insertion]

# Measure the clock at the lane pins and at the top's registers
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set reports $out/reports

# The lite_clk registers
# They are the flops whose clock comes through the lite_clk gate, by way of
# clock buffers and the register interface's own clock gates. The flow's
# constraints time them on clk through the gate (see the top's SDC), so they
# are found here in the netlist.
proc lite_register_names {} {
  set names {}
  foreach name [dict keys [registers_behind [$::block findInst u_lite_gate.u_icg]]] {
    dict set names [string map {\\\[ \[ \\\] \]} $name] 1
  }
  if {![dict size $names]} {
    error "no register found behind the lite_clk gate"
  }
  return $names
}
# Names as the timer gives them, without the database's escapes
set lite_names [lite_register_names]
puts "cts: [dict size $lite_names] registers behind the lite_clk gate"

# Both arrivals come from setup paths at the slow corner. A path into a lane
# ends at its clock pin, so the lane's own insertion delay is added. The
# lite_clk registers are left out of the top's registers.
proc mean_register_arrival {} {
  set arrivals {}
  foreach path [find_timing_paths -path_delay max -scenes ss -to [all_registers -data_pins] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set inst [get_full_name [get_cells -of_objects [$path pin]]]
    if {[string match u_lane? $inst] || [string match *fakeram* [get_property [get_cells $inst] ref_name]]} continue
    if {[dict exists $::lite_names $inst]} continue
    lappend arrivals [sta::time_sta_ui [$path target_clk_delay]]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc lane_register_arrival {} {
  set total 0.0
  foreach index {0 1 2 3} {
    set inputs [get_pins -filter "direction == input" u_lane$index/*]
    set path [lindex [find_timing_paths -path_delay max -scenes ss -to $inputs -group_path_count 1] 0]
    set arrival [expr {[sta::time_sta_ui [$path target_clk_delay]] + $::lane_insertion}]
    puts [format "cts: u_lane%d registers %.1f ps" $index $arrival]
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / 4}]
}

# Spread the delay buffers from the trunk's end to the roots
# The chain then doubles as the repeaters of that run. A chain bunched at one
# end left its last buffer driving the whole wire.
proc spread_chain {trunk roots} {
  set chain {}
  set net $trunk
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clock_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  if {![llength $chain]} return
  lassign [[[driver_of $trunk] getInst] getLocation] start_x start_y
  set end_x [expr {[tcl::mathop::+ {*}[lmap inst $roots { lindex [$inst getLocation] 0 }]] / [llength $roots]}]
  set end_y [expr {[tcl::mathop::+ {*}[lmap inst $roots { lindex [$inst getLocation] 1 }]] / [llength $roots]}]
  set count [llength $chain]
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {($index + 1.0) / ($count + 1)}]
    [lindex $chain $index] setLocation [expr {round($start_x + $fraction * ($end_x - $start_x))}] \
      [expr {round($start_y + $fraction * ($end_y - $start_y))}]
  }
}

# Balance the lanes' registers to the top's registers
# Buffers go in one at a time, ahead of the top's roots or ahead of the
# lanes' branch, both at the trunk's end, until the lanes' registers are
# within 10 ps of the top's on average. Until 68c3682 the lanes were
# measured by their longest clock path and held 20 ps behind the top's
# registers here; on the routed a73d4e4 top, balanced that way to 3.9 ps,
# the paths between the levels read top to lane setup -19.6 ps at SS (plane
# rows into u_lane3) and lane to top hold -11.3 ps at FF, with lane to top
# setup at +52.0 ps at SS and top to lane hold at +56.1 ps at FF. Measured
# by their mean (see above) the lanes were then some 60 ps early, and in
# the 68c3682 rebuild some 41 ps early here and 17 ps early once extracted,
# where the lanes' clock pins came out 28.0 ps later than this stage
# estimates and the top's registers 3.9 ps later. So the lanes are held
# 24 ps ahead of the top's registers here, to meet them once routed. With
# the means equal, flat timing's port reference is the top's own, as
# sign-off's is.
set lane_lag -24.0
set lane_pins [list [[$block findInst lane_clock] findITerm A]]
set chain 0
while {1} {
  estimate_parasitics -placement
  set top_arrival [mean_register_arrival]
  set lane_arrival [lane_register_arrival]
  puts [format "cts: %d delay buffers, top registers %.1f ps, lane registers %.1f ps" $chain $top_arrival $lane_arrival]
  if {abs($lane_arrival - $top_arrival - $lane_lag) <= 10.0 || $chain >= 24} break
  # A delay cell for the lanes stands at the lanes' branch buffer, which it
  # alone drives, and is named apart from the roots' chain, which is spread
  # out below as repeaters.
  if {$top_arrival + $lane_lag < $lane_arrival} {
    set pins root_pins
    set location [list [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0 + 3.0}]]
    set delay_name clock_delay$chain
  } else {
    set pins lane_pins
    lassign [[[lindex $lane_pins 0] getInst] getLocation] load_x load_y
    set location [list [expr {$load_x / 1000.0}] [expr {$load_y / 1000.0}]]
    set delay_name lane_delay$chain
  }
  set loads [set $pins]
  insert_buffer -buffer_cell $delay_master -net [[[lindex $loads 0] getNet] getName] \
    -load_pins [lmap pin $loads { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }] \
    -location $location -buffer_name $delay_name
  spread_chain $trunk $roots
  detailed_placement
  set $pins [list [[[driver_of [[lindex $loads 0] getNet]] getInst] findITerm A]]
  incr chain
}

# Delay the SRAMs' branch to 30 to 55 ps ahead of the top's registers
proc sram_arrival {} {
  set arrivals {}
  foreach name $::sram_names {
    set path [lindex [find_timing_paths -path_delay max -scenes ss -to [get_pins $name/addr_in*] -group_path_count 1] 0]
    lappend arrivals [sta::time_sta_ui [$path target_clk_delay]]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set sram_loads [list [[$block findInst sram_clock_tree] findITerm A]]
set sram_chain 0
while {1} {
  estimate_parasitics -placement
  set top_arrival [mean_register_arrival]
  set lead [expr {$top_arrival - [sram_arrival]}]
  puts [format "cts: %d SRAM delay buffers, SRAMs %.1f ps ahead of the top's registers" $sram_chain $lead]
  if {$lead <= 55.0 || $sram_chain >= 30} break
  insert_buffer -buffer_cell $delay_master -net [[[lindex $sram_loads 0] getNet] getName] \
    -load_pins [lmap pin $sram_loads { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }] \
    -location [list [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0 + 6.0}]] -buffer_name sram_delay$sram_chain
  detailed_placement
  set sram_loads [list [[[driver_of [[lindex $sram_loads 0] getNet]] getInst] findITerm A]]
  incr sram_chain
}

# Hang the register interface's clock gate level with the top's registers
# The tree builder put some 30 delay buffers ahead of the gate that makes
# lite_clk, which left the lite_clk registers about 430 ps behind the clk
# registers that they exchange data with (hold -322 ps at FF in a session of
# that corner alone). The chain goes, and the gate then moves up the tree, or
# gets delay buffers, until its registers are within 10 ps of the others.
set lite_gate [$block findInst u_lite_gate.u_icg]
set lite_pin [$lite_gate findITerm CLK]
set lite_chain {}
set net [$lite_pin getNet]
while {1} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} break
  set inst [$driver getInst]
  if {![string match delaybuf* [$inst getName]]} break
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} break
  lappend lite_chain $inst
  set net [[$inst findITerm A] getNet]
}
if {[llength $lite_chain]} {
  $lite_pin disconnect
  $lite_pin connect $net
  foreach inst $lite_chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
puts "cts: [llength $lite_chain] delay buffers taken from ahead of the lite_clk gate"

# Both are read from clk through the gate at the slow corner alone, with no
# generated clock, whose latency the two-corner session would mix.
proc lite_register_arrival {} {
  set arrivals {}
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[dict exists $::lite_names [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "the timer finds none of the [dict size $::lite_names] lite_clk registers"
  }
  foreach path [find_timing_paths -path_delay max -scenes ss -to $pins \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend arrivals [sta::time_sta_ui [$path target_clk_delay]]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set lite_delay 0
set lite_moves 0
while {1} {
  estimate_parasitics -placement
  set gap [expr {[lite_register_arrival] - [mean_register_arrival]}]
  puts [format "cts: lite_clk gate %d levels up, %d delay buffers, lite_clk registers %.1f ps behind the clk registers" \
    $lite_moves $lite_delay $gap]
  if {abs($gap) <= 10.0 || $lite_delay >= 30} break
  if {$gap > 10.0} {
    if {$lite_delay} break
    set driver [driver_of [$lite_pin getNet]]
    if {$driver eq "NULL"} break
    set up [[[$driver getInst] findITerm A] getNet]
    if {[llength [$up getBTerms]]} break
    $lite_pin disconnect
    $lite_pin connect $up
    incr lite_moves
  } else {
    lassign [$lite_gate getLocation] gate_x gate_y
    insert_buffer -buffer_cell $delay_master -net [[$lite_pin getNet] getName] -load_pins [list u_lite_gate.u_icg/CLK] \
      -location [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]] -buffer_name lite_delay$lite_delay
    detailed_placement
    incr lite_delay
  }
}

# Pad the clocks of early port registers
# Sign-off holds the registers on port paths to within 55.6 ps of their
# mean clock arrival at SS. A register on a short gated branch can be far
# earlier: on the top built at 436b36c, left_write_data[255] was clocked
# 89.3 ps before that mean. Each clk register on a port path more than
# 15 ps early gets delay cells ahead of its clock pin until it is within
# 5 ps. The scan ports count too, because sign-off times the
# top's chain ends to scan_out in func mode; at e2e3aa1 the end of chain 1,
# left for that reason, was 95.4 ps early.
proc port_register_names {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|test_mode|scan_en)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set names {}
  foreach path [find_timing_paths -path_delay max -scenes ss -from $inputs -to [all_registers -data_pins] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    dict set names [get_full_name [get_cells -of_objects [$path pin]]] 1
  }
  foreach path [find_timing_paths -path_delay max -scenes ss -from [all_registers -clock_pins] -to $outputs \
                  -group_path_count 100000 -endpoint_path_count 1] {
    dict set names [get_full_name [get_cells -of_objects [[[$path path] start_path] pin]]] 1
  }
  foreach name [dict keys $names] {
    set ref [get_property [get_cells $name] ref_name]
    if {[string match u_lane? $name] || [string match fakeram* $ref] || [dict exists $::lite_names $name]} {
      dict unset names $name
    }
  }
  return [dict keys $names]
}

# Clock arrival of one register, from a setup path into it
proc register_arrival {name} {
  set path [lindex [find_timing_paths -path_delay max -scenes ss -to [get_pins -quiet $name/D] -group_path_count 1] 0]
  if {$path eq ""} {
    set path [lindex [find_timing_paths -path_delay max -scenes ss -to [get_pins -quiet $name/SI] -group_path_count 1] 0]
  }
  return [sta::time_sta_ui [$path target_clk_delay]]
}


# Give late port registers a branch of their own
# The tree builder balances its ungated registers against the gated branches
# with a chain of delay buffers ahead of their subtree. On the top built at
# 3f972fa, the stream inputs' beat registers at the die's west edge, at the
# far end of that subtree, were clocked up to 96.0 ps after the port
# registers' mean at SS, where sign-off allows 55.6 ps. Padding every other
# port register to meet them would take some thousand delay cells, and
# feeding their leaf buffers from higher up the tree only lengthened the
# wires (tried on that top: the latest register moved from 867 to 949 ps).
# So the late registers leave the tree in groups of nearby registers, and
# each group gets a repeated branch that taps the delay chain above it,
# whose buffers stand together: moving the tap one buffer up or down the
# chain moves the whole group by one stage and changes no wire.
proc register_inst {name} {
  set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

# The delay chain above a clock pin, from its first buffer to its last
proc delay_chain_above {iterm} {
  set chain {}
  for {set level 0} {$level < 80} {incr level} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      set chain [linsert $chain 0 $inst]
    } elseif {[llength $chain]} {
      break
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} break
  }
  return $chain
}

# Remove the tree buffers that a move left without loads
proc remove_dead_clock_buffers {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp {^(clkbuf|delaybuf|max_length|wire|late_branch|late_delay)} [$inst getName]]} return
    set up [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::dead_buffers
    set net $up
  }
}

# A repeated run from the tap to the group's centre, then one BUFx4 for
# each eight registers at their own centre
proc branch_pins {name input from pins} {
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign $from from_x from_y
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / $::repeat_step)))}]
  set head ""
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set input [add_clock_buffer ${name}_repeat$step $::trunk_master \
      [expr {$from_x + $fraction * ($x - $from_x)}] [expr {$from_y + $fraction * ($y - $from_y)}] $input]
    if {$head eq ""} {
      set head [[$::block findInst ${name}_repeat$step] findITerm A]
    }
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] < [lindex [$b getAvgXY] $axis] ? -1 : 1}
  }} $axis] $pins]
  set leaf_master [string cat BUFx4_ASAP7_75t_ [lindex $::vt_tags 0]]
  for {set first 0} {$first < [llength $sorted]} {incr first 8} {
    set chunk [lrange $sorted $first [expr {$first + 7}]]
    set cx [expr {[tcl::mathop::+ {*}[lmap pin $chunk { lindex [$pin getAvgXY] 1 }]] / [llength $chunk]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap pin $chunk { lindex [$pin getAvgXY] 2 }]] / [llength $chunk]}]
    set leaf [add_clock_buffer ${name}_leaf[expr {$first / 8}] $leaf_master $cx $cy $input]
    foreach pin $chunk {
      $pin connect $leaf
    }
  }
  return $head
}

# A second pass takes registers that the first branches' load on the chain
# made late: on the 3f972fa top, seven branches moved the rest of their
# subtree about 15 ps later.
set ::dead_buffers 0
set branch 0
set delay_cells 0

# Every top register first, then the port registers
# The tree builder balances its branches before the wire repair above adds
# buffers to the long ones. On the a73d4e4 top, the registers under one
# subtree of the register tree (clkbuf_2_2_0_clk_regs, with four wire
# buffers on its way) were clocked up to 180 ps after the top's mean at this
# stage and 290 ps after it once routed, and they launched all 20 setup
# misses at SS (-60.9 ps, from g_link[2].u_link_fifo.count[1] into clock
# gate enables, which are clocked early). So every top register more than
# 40 ps after the mean of the top's registers gets a branch in the same way
# first, and the port registers then to 15 ps of their own mean.
proc top_register_arrivals {} {
  set arrivals {}
  foreach path [find_timing_paths -path_delay max -scenes ss -to [all_registers -data_pins] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [$path pin]]
    set inst [get_full_name $cell]
    if {![regexp {^(SDFH|DFF)} [get_property $cell ref_name]] || [dict exists $::lite_names $inst]} continue
    if {![dict exists $arrivals $inst]} {
      dict set arrivals $inst [sta::time_sta_ui [$path target_clk_delay]]
    }
  }
  return $arrivals
}
foreach {kind threshold} {top 40.0 port 15.0} {
  estimate_parasitics -placement
  if {$kind eq "top"} {
    set arrivals [top_register_arrivals]
  } else {
    set arrivals {}
    foreach name [port_register_names] {
      dict set arrivals $name [register_arrival $name]
    }
  }
  set reference [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  puts [format "cts: %d %s registers, mean clock arrival %.1f ps at SS, earliest %.1f ps, latest %.1f ps" \
    [dict size $arrivals] $kind $reference [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

  for {set pass 1} {$pass <= 2} {incr pass} {
    set late [dict filter $arrivals script {name arrival} { expr {$arrival - $reference > $threshold} }]
    set groups {}
    dict for {name arrival} $late {
      set pin [[register_inst $name] findITerm CLK]
      set chain [delay_chain_above $pin]
      if {![llength $chain]} {
        puts "cts: $name is late with no delay chain above it, left as it is"
        continue
      }
      lassign [$pin getAvgXY] ok x y
      set key [format "%s %d %d" [[lindex $chain 0] getName] [expr {int($x / 60000)}] [expr {int($y / 60000)}]]
      dict lappend groups $key $name
    }
    set late_branches {}
    dict for {key names} $groups {
      set pin [[register_inst [lindex $names 0]] findITerm CLK]
      set chain [delay_chain_above $pin]
      # The taps: the chain's input and each of its buffers' outputs
      set taps [list [[[lindex $chain 0] findITerm A] getNet]]
      foreach inst $chain {
        lappend taps [[$inst findITerm Y] getNet]
      }
      set pins {}
      foreach name $names {
        set clock_pin [[register_inst $name] findITerm CLK]
        set old [$clock_pin getNet]
        $clock_pin disconnect
        remove_dead_clock_buffers $old
        lappend pins $clock_pin
      }
      lassign [[lindex $chain end] getLocation] tap_x tap_y
      set tap [expr {[llength $taps] - 1}]
      set head [branch_pins late_branch$branch [lindex $taps $tap] [list $tap_x $tap_y] $pins]
      lappend late_branches [list $names $head $taps $tap]
      puts [format "cts: late_branch%d for %d registers below %s" $branch [llength $names] [[lindex $chain end] getName]]
      incr branch
    }

    # Move each branch's tap until its registers are within 10 ps of the mean:
    # up the chain, about 15 ps a buffer, while they are late, and delay cells
    # at the branch's head, about 18 ps each, while they are early at the
    # chain's end.
    for {set round 1} {$round <= 8 && [llength $late_branches]} {incr round} {
      estimate_parasitics -placement
      set next {}
      set moved 0
      set tap_moves {}
      foreach entry $late_branches {
        lassign $entry names head taps tap
        set values [lmap name $names { register_arrival $name }]
        set high [expr {[tcl::mathfunc::max {*}$values] - $reference}]
        set low [expr {[tcl::mathfunc::min {*}$values] - $reference}]
        puts [format "cts: branch round %d, %d registers from %.1f to %.1f ps off the mean, tap %d of %d" \
          $round [llength $names] $low $high $tap [expr {[llength $taps] - 1}]]
        # Delay cells go in first and tap moves after them, because the
        # timer's parasitics do not follow a connection changed in the database.
        if {$high > 10.0} {
          set up [expr {min($tap, max(1, int(($high - 5.0) / 15.0 + 0.5)))}]
          if {$up} {
            incr tap -$up
            lappend tap_moves [list $head [lindex $taps $tap]]
            incr moved
          }
        } elseif {$low < -10.0} {
          set count [expr {max(1, int((-$low - 5.0) / 18.0 + 0.5))}]
          lassign [[$head getInst] getLocation] head_x head_y
          for {set cell 0} {$cell < $count} {incr cell} {
            insert_buffer -buffer_cell $delay_master -net [[$head getNet] getName] \
              -load_pins [list [[$head getInst] getName]/A] \
              -location [list [expr {$head_x / 1000.0}] [expr {$head_y / 1000.0}]] -buffer_name late_delay$delay_cells
            set head [[[driver_of [$head getNet]] getInst] findITerm A]
            incr delay_cells
          }
          incr moved
        }
        lappend next [list $names $head $taps $tap]
      }
      foreach move $tap_moves {
        lassign $move head net
        $head disconnect
        $head connect $net
      }
      set late_branches $next
      if {!$moved} break
    }
    puts "cts: pass $pass, [dict size $groups] branches for late $kind registers, $delay_cells delay cells at their heads in all, $::dead_buffers tree buffers left without loads removed"
    # The branches took registers and buffers off the tree: time them all again.
    if {[dict size $groups]} {
      estimate_parasitics -placement
      if {$kind eq "top"} {
        set arrivals [top_register_arrivals]
      } else {
        foreach name [dict keys $arrivals] {
          dict set arrivals $name [register_arrival $name]
        }
      }
    }
    set reference [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    if {![dict size $groups]} break
  }
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "cts: %d port registers, mean clock arrival %.1f ps at SS, earliest %.1f ps, latest %.1f ps" \
  [dict size $arrivals] $port_mean [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
# Each round gives every register still early the number of cells that its
# lead needs at about 18 ps a cell, then times the design once.
set padded 0
set early [dict filter $arrivals script {name arrival} { expr {$port_mean - $arrival > 15.0} }]
for {set round 1} {$round <= 4 && [dict size $early]} {incr round} {
  dict for {name arrival} $early {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    set pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set count [expr {max(1, int(($port_mean - $arrival - 5.0) / 18.0 + 0.5))}]
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -buffer_cell $delay_master -net [[$pin getNet] getName] \
        -load_pins [list $name/CLK] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name port_delay$padded
      incr padded
    }
  }
  estimate_parasitics -placement
  set still {}
  dict for {name arrival} $early {
    set arrival [register_arrival $name]
    if {$port_mean - $arrival > 5.0} {
      dict set still $name $arrival
    }
  }
  puts [format "cts: port register round %d, %d registers padded, %d still more than 5 ps early" \
    $round [dict size $early] [dict size $still]]
  set early $still
}
puts "cts: $padded delay buffers on early port registers' clocks"
detailed_placement
