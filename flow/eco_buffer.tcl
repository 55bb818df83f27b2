# Buffer ECO on the routed top
#
# Runs after eco.tcl in the same stage, on its database and its extracted
# parasitics. Where a failing setup path at SS still crosses a slow net
# after the flavour swaps, the net's driver gets a buffer beside it, which
# takes over the net's loads, and a register input that an input port
# reaches with little hold gets a delay cell ahead of it. Only the new cells
# move in legalization, and every signal net is then routed again along a
# fresh incremental global route.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set reports $out/reports
set route_options [dict get {ste_lane {} ste_top {-resistance_aware}} $design]
read_db $out/7_eco.odb
set block [ord::get_db_block]

# Load both corners with the ECO's extracted parasitics
define_slow_and_fast_scenes
keep_to_approved_cells
proc read_both {file} {
  foreach scene {ss ff} {
    read_spef -corner $scene $file
  }
}
read_both $reports/7_eco_after.spef
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_wire_parasitics
read_both $reports/7_eco_after.spef
report_slack eco_buffer_before

# Find the slow nets on failing setup paths
# A net qualifies when its driver's output slew at SS is over
# ECO_SLOW_SLEW_PS on a path under ECO_BUFFER_MARGIN_PS, and the driver is a
# logic cell. The clock network is left alone.
set slow_slew $::env(ECO_SLOW_SLEW_PS)
set drivers {}
foreach end [find_timing_paths -path_delay max -scenes ss -slack_max $::env(ECO_BUFFER_MARGIN_PS) \
               -group_path_count 1000 -endpoint_path_count 1] {
  set path [$end path]
  if {$path eq "NULL"} continue
  foreach pin [$path pins] {
    if {[get_property $pin direction] ne "output"} continue
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(SDF|DFF|ICG|fakeram|ste_lane)} $ref]} break
    if {[get_property $pin slew_max] > $slow_slew} {
      dict set drivers [get_full_name $pin] $ref
    }
  }
}
puts "eco_buffer: [dict size $drivers] slow nets on failing setup paths"

# Find the input ports with little hold
# Flat timing, with the lanes as netlists, reads the hold of an input port
# about 10 ps worse than the top alone: at fa23387 s_left_tdata[52] into
# its beat register read +8.9 ps at FF in sign-off and -1.2 ps flat, with
# 303 ps of setup at SS. A register input on a path from a port with under
# ECO_PORT_HOLD_MARGIN_PS of hold at FF, and over ECO_PORT_SETUP_FLOOR_PS of
# setup at SS, gets a delay cell of its own ahead of it.
# The paths go stale once a slack is read, so the endpoints are listed first.
set port_ends {}
foreach end [find_timing_paths -path_delay min -scenes ff -slack_max $::env(ECO_PORT_HOLD_MARGIN_PS) \
               -group_path_count 1000 -endpoint_path_count 1] {
  set path [$end path]
  if {$path eq "NULL"} continue
  if {![llength [get_ports -quiet [get_full_name [lindex [$path pins] end]]]]} continue
  lappend port_ends [get_full_name [$end pin]]
}
set late_pins {}
foreach name $port_ends {
  set setup [get_property [get_pins $name] slack_max]
  if {![string is double -strict $setup] || $setup < $::env(ECO_PORT_SETUP_FLOOR_PS)} continue
  lappend late_pins $name
}
puts "eco_buffer: [llength $late_pins] register inputs behind ports with little hold"

if {![dict size $drivers] && ![llength $late_pins]} {
  puts "eco_buffer: no net to buffer"
  write_db $out/7_eco.odb
  exit
}

# Insert the buffers
# Each buffer stands at its driver, takes every load of the net and drives
# them on a net of its own. The old net keeps the driver and the buffer.
global_route -start_incremental {*}$route_options
set master [[ord::get_db] findMaster [string cat BUFx4_ASAP7_75t_ [lindex $vt_tags 0]]]
set changed {}
set count 0
dict for {name ref} $drivers {
  set pin [sta::sta_to_db_pin [get_pins $name]]
  set net [$pin getNet]
  if {[llength [$net getBTerms]]} {
    puts "eco_buffer: $name drives a port, left alone"
    continue
  }
  set inst [$pin getInst]
  set buffer [odb::dbInst_create $block $master eco_buffer_$count]
  set load_net [odb::dbNet_create $block eco_net_$count]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $load_net
    incr loads
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  set location [$inst getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  lappend changed $net $load_net
  puts "eco_buffer: $name ($ref) buffered by eco_buffer_$count, $loads loads moved"
  incr count
}
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
foreach name $late_pins {
  set pin [sta::sta_to_db_pin [get_pins $name]]
  set net [$pin getNet]
  set inst [$pin getInst]
  set buffer [odb::dbInst_create $block $delay_master eco_buffer_$count]
  set load_net [odb::dbNet_create $block eco_net_$count]
  $pin disconnect
  $pin connect $load_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  set location [$inst getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  lappend changed $net $load_net
  puts "eco_buffer: $name delayed by eco_buffer_$count"
  incr count
}

# Legalize the new cells alone, with room beside each
# The padding was added against DRT-1231 at a pin that the ECO did not
# touch. It did not cure it, since that pin stood beside no new cell; the
# fresh route below did.
set_placement_padding -instances [get_cells eco_buffer_*] -left 4 -right 4
set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_buffer_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

# Route every net again along the new guides
# Routed on the kept wires, the ECO stopped with DRT-1231 at a pin that it
# did not touch, and a second pass after removing that net's wires kept 111
# violations. So every signal wire goes, and the router starts afresh.
global_route -end_incremental {*}$route_options
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set top_layer [dict get {ste_lane M6 ste_top M7} $design]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
detailed_route -output_drc $reports/7_eco_buffer_drc.rpt -droute_end_iter 20 -verbose 1
set file [open $reports/7_eco_buffer_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco_buffer: $count buffers, $violations routing violations"
if {$violations} {
  error "eco_buffer: the routed ECO has $violations violations, and the flavour ECO's database stays"
}
write_db $out/7_eco.odb
