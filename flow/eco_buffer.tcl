# Buffer ECO on the routed top
#
# Runs after eco.tcl in the same stage, on its database and its extracted
# parasitics. Where a setup path at SS under the margin still crosses a slow
# net after the flavour swaps, the net's driver gets a buffer beside it,
# which takes over the net's loads; a pin over its slew limit gets a buffer
# halfway along its net; and a register input that an input port reaches
# with little hold gets a delay cell ahead of it. Only the new cells move in
# legalization, and every signal net is then routed again along a fresh
# incremental global route. The routed result is extracted and timed at the
# end of the stage.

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

# Find the slow nets on setup paths under the margin
# A net qualifies when its driver's output slew at SS is over
# ECO_SLOW_SLEW_PS on a path under ECO_BUFFER_MARGIN_PS, and the driver is a
# logic cell. The clock network is left alone. The margin allows for the
# fresh detailed route below, which moves the wires of every net: at
# e89446d the ECO buffered the three nets over 150 ps on the paths that
# failed, and after the route m_plane_tdata[51] failed by 14.7 ps on
# another path, behind an OA21x2 at 141 ps of slew that it had not buffered.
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
    set slew [get_property $pin slew_max]
    if {$slew > $slow_slew} {
      dict set drivers [get_full_name $pin] [list $ref $slew]
    }
  }
}
puts "eco_buffer: [dict size $drivers] slow nets on setup paths under $::env(ECO_BUFFER_MARGIN_PS) ps"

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
# A lane's input is left out: at e89446d the delay cell ahead of
# u_lane2/nbr_in_data[12] drove its wire at 257.6 ps, against the lane
# view's limit of 100 ps.
set late_pins {}
foreach name $port_ends {
  set ref [get_property [get_cells -of_objects [get_pins $name]] ref_name]
  if {[string match ste_lane* $ref]} {
    puts "eco_buffer: $name is a lane input, left without a delay cell"
    continue
  }
  set setup [get_property [get_pins $name] slack_max]
  if {![string is double -strict $setup] || $setup < $::env(ECO_PORT_SETUP_FLOOR_PS)} continue
  lappend late_pins $name
}
puts "eco_buffer: [llength $late_pins] register inputs behind ports with little hold"

# Find the pins over their slew limit
# The flavour ECO gives a faster twin to the driver of each, where it has
# one. At e89446d m_plane_tdata[30]/D was left at 340.2 ps against 320
# behind a BUFx10, on a long wire.
set slew_pins {}
report_check_types -max_slew -violators > $reports/7_eco_buffer_slew.txt
set channel [open $reports/7_eco_buffer_slew.txt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
    lappend slew_pins $pin
  }
}
close $channel
set slew_pins [lsort -unique $slew_pins]
puts "eco_buffer: [llength $slew_pins] pins over their slew limit"

if {![dict size $drivers] && ![llength $late_pins] && ![llength $slew_pins]} {
  puts "eco_buffer: no net to buffer"
  write_db $out/7_eco.odb
  exit
}

# Insert the buffers
# Each buffer stands at its driver, takes every load of the net and drives
# them on a net of its own. The old net keeps the driver and the buffer.
# A driver at over 150 ps of slew gets a BUFx12f, any other a BUFx6f: a
# BUFx4 that took the 29 fF net of m_plane_tdata[51] at e89446d drove it at
# 105 ps.
global_route -start_incremental {*}$route_options
set fast_tag [lindex $vt_tags 0]
set changed {}
set count 0
dict for {name info} $drivers {
  lassign $info ref slew
  set pin [sta::sta_to_db_pin [get_pins $name]]
  set net [$pin getNet]
  if {[llength [$net getBTerms]]} {
    puts "eco_buffer: $name drives a port, left alone"
    continue
  }
  set size [expr {$slew > 150.0 ? "BUFx12f" : "BUFx6f"}]
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$fast_tag]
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
  puts [format "eco_buffer: %s (%s, %.1f ps) buffered by eco_buffer_%d (%s), %d loads moved" $name $ref $slew $count $size $loads]
  incr count
}

# Put a repeater halfway along each net with a pin over its slew limit
# The repeater stands midway between the driver and the farthest pin over
# the limit, and takes every load at least as far from the driver as it
# is. A net that the steps above have changed is left to them.
# A pin's place is the middle of its shapes, so that a lane's pin counts
# where it lies on the lane's edge.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$fast_tag]
set over {}
foreach name $slew_pins {
  lappend over [sta::sta_to_db_pin [get_pins $name]]
}
foreach name $slew_pins {
  set load_pin [sta::sta_to_db_pin [get_pins $name]]
  set net [$load_pin getNet]
  if {$net in $changed} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    puts "eco_buffer: $name is over its slew limit on a net that a port drives or loads, left alone"
    continue
  }
  lassign [pin_xy $driver] dx dy
  set far 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_xy $iterm] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$iterm in $over && $distance > $far} {
      set far $distance
      set fx $x
      set fy $y
    }
  }
  if {!$far} continue
  set mx [expr {($dx + $fx) / 2}]
  set my [expr {($dy + $fy) / 2}]
  set buffer [odb::dbInst_create $block $repeater eco_buffer_$count]
  set load_net [odb::dbNet_create $block eco_net_$count]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_xy $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) < $far / 2} continue
    $iterm disconnect
    $iterm connect $load_net
    incr loads
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  $buffer setLocation $mx $my
  $buffer setPlacementStatus PLACED
  lappend changed $net $load_net
  puts [format "eco_buffer: %s over its slew limit, repeater eco_buffer_%d at (%.1f, %.1f) um takes %d loads" $name $count [expr {$mx / 1000.0}] [expr {$my / 1000.0}] $loads]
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

# Time the routed result on a fresh extraction, made in a session of its own
# by eco.tcl, since the extractor reorders the wires of the database that it
# reads.
set ::env(EXTRACT_DB) $out/7_eco.odb
set ::env(EXTRACT_SPEF) $reports/7_eco_buffer.spef
exec openroad -no_init -no_splash -exit [file dirname [info script]]/eco.tcl >@ stdout 2>@ stderr
unset ::env(EXTRACT_DB) ::env(EXTRACT_SPEF)
read_both $reports/7_eco_buffer.spef
report_slack eco_buffer_after
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/7_eco_buffer_paths_setup.txt
report_check_types -max_slew -max_capacitance -violators > $reports/7_eco_buffer_electrical.txt
puts "eco_buffer: [regexp -all -line {VIOLATED} [exec cat $reports/7_eco_buffer_electrical.txt]] slew and capacitance violators after the route"
