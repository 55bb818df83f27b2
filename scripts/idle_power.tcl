# Standard-cell power of one activity window

set corner $::env(CORNER)
sta::set_thread_count $::env(THREADS)
puts "idle_power: corner $corner, activity $::env(ACTIVITY)"
source [file dirname [info script]]/flat_design.tcl
read_corner_cells $corner

# Link the top with its four lanes
set lanes [link_flat $::env(LANE_NETLIST) $::env(TOP_NETLIST)]
read_flat_parasitics idle_power $lanes

# Read the functional constraints
set ::clock_tree_built $::env(TREE_BUILT)
source constraints/ste_top.sdc

# Annotate the window's activity
read_saif -scope ste_tb/dut $::env(ACTIVITY)
report_activity_annotation

# Count the standard-cell output pins whose activity came from the file
# The origin is the one that report_power uses. An annotated pin that the
# activity pass never reaches (behind an SRAM output) counts as unannotated,
# and so does a pin of the ungated clock tree, which keeps the clock's activity.
proc count_annotated {level cells} {
  set pins 0
  set annotated 0
  set constant 0
  set clock 0
  set open 0
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr open
      continue
    }
    incr pins
    switch [lindex [get_property $pin activity] 2] {
      saif { incr annotated }
      constant { incr constant }
      clock { incr clock }
    }
  }
  puts "idle_power: ANNOTATION $level output_pins $pins annotated $annotated constant $constant\
    clock $clock unconnected $open"
}

puts "idle_power: LEVELS ste_top $lanes"
count_annotated ste_top [get_cells -filter "ref_name != ste_lane && is_memory == 0" *]
foreach lane $lanes {
  count_annotated $lane [get_cells -filter "is_memory == 0" $lane/*]
}

# Report power by group
report_power
lassign [sta::design_power [sta::cmd_scene]] \
  internal switching leakage total \
  seq_internal seq_switching seq_leakage sequential \
  comb_internal comb_switching comb_leakage combinational \
  clock_internal clock_switching clock_leakage clock \
  macro_internal macro_switching macro_leakage macro \
  pad_internal pad_switching pad_leakage pad
set cells [expr {($total - $macro - $pad) * 1e3}]
puts [format "idle_power: RESULT cells_mw %.4f clock_mw %.4f sequential_mw %.4f combinational_mw %.4f macro_mw %.4f" \
  $cells [expr {$clock * 1e3}] [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] [expr {$macro * 1e3}]]

# Power by group
# A session without groups ends here. The script runs at the top level of
# sta, where return is an error, so the session exits.
if {![info exists ::env(POWER_GROUPS)] || !$::env(POWER_GROUPS)} {
  exit 0
}
set scene [sta::cmd_scene]
set clock_cells [dict get [walk_clock_network] cells]
set register_names {}
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}

# Find the hold buffers on scan shift paths
# The flow's hold repair names its buffers hold<n>. A hold buffer is on a
# shift path when the chain of hold buffers that it belongs to starts at a
# register's QN and ends at SI pins alone.
proc is_hold_buffer {cell} {
  return [regexp {^hold[0-9]+$} [lindex [split [get_full_name $cell] /] end]]
}

# Leaf pins of one direction on a pin's net, across the lanes' ports
# A lane's port net inside the lane has the port's name, which leads back
# out to the hierarchical pin.
proc leaf_pins {pin direction} {
  set found {}
  set nets [list [get_nets -of_objects $pin]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set port_pin [get_pins -quiet $name]
    if {[llength $port_pin] == 1 && [get_property $port_pin is_hierarchical]} {
      lappend nets {*}[get_nets -quiet -of_objects $port_pin]
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other is_hierarchical]} {
        lappend nets {*}[get_nets -quiet [get_full_name $other]]
      } elseif {[get_property $other direction] eq $direction} {
        lappend found $other
      }
    }
  }
  return $found
}

proc on_shift_path {cell} {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  while {1} {
    set driver [leaf_pins $input output]
    if {[llength $driver] != 1} {
      return 0
    }
    set source [get_cells -of_objects $driver]
    if {![is_hold_buffer $source]} break
    set input [get_pins -of_objects $source -filter "direction == input"]
  }
  if {[get_property $driver lib_pin_name] ne "QN" || ![dict exists $::register_names [get_full_name $source]]} {
    return 0
  }
  set frontier [list [get_pins -of_objects $cell -filter "direction == output"]]
  set scan_inputs 0
  while {[llength $frontier]} {
    set output [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set loads [leaf_pins $output input]
    if {![llength $loads]} {
      return 0
    }
    foreach load $loads {
      set load_cell [get_cells -of_objects $load]
      if {[is_hold_buffer $load_cell]} {
        lappend frontier [get_pins -of_objects $load_cell -filter "direction == output"]
      } elseif {[get_property $load lib_pin_name] eq "SI"} {
        incr scan_inputs
      } else {
        return 0
      }
    }
  }
  return [expr {$scan_inputs > 0}]
}

# Sort the cells of each level into groups
proc flavour {ref} {
  set tag [cell_flavour $ref]
  if {$tag eq ""} {
    error "cell $ref has no flavour tag"
  }
  return $tag
}

set groups {clock_cells register_clock_pins hold_shift hold_other other_logic leakage_L leakage_R leakage_SL}
set level_cells [cells_by_level $lanes]
set registers {}
set total_sum 0.0
foreach {level cells} $level_cells {
  foreach group $groups {
    dict set power "$level $group" 0.0
    dict set count "$level $group" 0
  }
  foreach cell $cells {
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    if {abs($internal + $switching + $leakage - $total) > 1e-5 * abs($total) + 1e-15} {
      error "instance power of [get_full_name $cell] does not add up"
    }
    set total_sum [expr {$total_sum + $total}]
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    set leakage_group leakage_[flavour $ref]
    dict set power "$level $leakage_group" [expr {[dict get $power "$level $leakage_group"] + $leakage}]
    dict incr count "$level $leakage_group"
    if {[dict exists $clock_cells $name]} {
      set group clock_cells
    } elseif {[is_hold_buffer $cell]} {
      set group [expr {[on_shift_path $cell] ? "hold_shift" : "hold_other"}]
    } else {
      set group other_logic
      if {[dict exists $register_names $name]} {
        lappend registers $level $cell [expr {$internal + $switching}]
      }
    }
    dict set power "$level $group" [expr {[dict get $power "$level $group"] + $internal + $switching}]
    dict incr count "$level $group"
  }
}
puts [format "idle_power: groups read, %d registers" [expr {[llength $registers] / 3}]]

# Take the clock pins' share out of the registers
# Every other pin of a register is set quiet, keeping its duty, so that the
# state-dependent clock pin tables see the same states. What the register
# then draws, less leakage, is the clock pin's internal power.
# The duties are all read before the first pin is set, because every setting
# makes the next read propagate the activities again.
set duties {}
foreach {level cell dynamic} $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    lappend duties $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $duties {
  set_power_activity -pins $pin -density 0 -duty $duty
}
puts "idle_power: [expr {[llength $duties] / 2}] register pins set quiet"
# The clock pin tables of a register differ with the state that it holds, so
# a register can draw a little more with its data quiet than in the window.
# Those registers are counted and shown rather than left out.
set raised 0
set excess 0.0
foreach {level cell dynamic} $registers {
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set clock_pin [expr {$internal + $switching}]
  if {$clock_pin > $dynamic} {
    incr raised
    set excess [expr {$excess + $clock_pin - $dynamic}]
  }
  dict set power "$level register_clock_pins" [expr {[dict get $power "$level register_clock_pins"] + $clock_pin}]
  dict set power "$level other_logic" [expr {[dict get $power "$level other_logic"] - $clock_pin}]
  dict incr count "$level register_clock_pins"
}
puts [format "idle_power: %d registers draw more with their data quiet, %.6f mW in all" $raised [expr {$excess * 1e3}]]

# Report the groups and check their sum
set group_sum 0.0
foreach {level cells} $level_cells {
  foreach group $groups {
    set value [dict get $power "$level $group"]
    set group_sum [expr {$group_sum + $value}]
    puts [format "idle_power: GROUP %s %s %d %.6f" $level $group [dict get $count "$level $group"] [expr {$value * 1e3}]]
  }
}
puts [format "idle_power: GROUPS sum_mw %.6f cells_mw %.6f" [expr {$group_sum * 1e3}] [expr {$total_sum * 1e3}]]
