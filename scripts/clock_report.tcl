# Clock network report of the flat top and its lanes
#
# Reads both final netlists and their parasitics at one corner, in the
# functional mode's constraints, and writes:
#   - the clock cells (buffers, inverters, clock gates) by master and by
#     level, a level being the number of clock cells between the clk port
#     and the cell's input;
#   - the clock arrival, in ps after the clk edge, at each group of clock
#     sinks: the top's registers on clk, the registers on port paths, the
#     lane clock pins, the lanes' registers, the line-buffer SRAMs and the
#     lite_clk registers, as minimum, mean, maximum and count;
#   - each port register's distance from the port registers' mean, the
#     worst of them, and the count beyond 5% of the period.
# The report fails if a group is empty or a sink has no clock arrival.

set corner $::env(CORNER)
sta::set_thread_count $::env(THREADS)
source [file dirname [info script]]/flat_design.tcl
set lanes [open_flat_design clock_report $corner]
set ::clock_tree_built 1
source constraints/ste_top.sdc
puts "clock_report: corner $corner, mode $mode"

# Clock cells by level
# The walk follows every net from the clk port through cells whose master is
# a buffer, an inverter or a clock gate, across the lanes' boundary.
proc is_clock_cell {ref} {
  return [regexp {^(BUF|INV|ICG|HB)} $ref]
}
set levels {}
set frontier [list [get_nets clk]]
set level 0
set seen {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      if {[get_property $pin is_hierarchical]} {
        # Into a lane: the net inside the instance
        set inner [get_nets -quiet [get_full_name $pin]]
        if {[llength $inner]} {
          lappend next {*}$inner
        }
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      set ref [get_property $cell ref_name]
      if {![is_clock_cell $ref]} continue
      if {[string match ICG* $ref] && [get_property $pin lib_pin_name] ne "CLK"} continue
      dict set seen $name 1
      set base [regsub {_ASAP7_75t_[A-Z]+$} $ref {}]
      dict incr levels "$level $base"
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        lappend next [get_nets -of_objects $out]
      }
    }
  }
  set frontier $next
  incr level
}
set masters [lsort -unique [lmap key [dict keys $levels] { lindex $key 1 }]]
set by_master {}
puts "clock_report: clock cells by level"
puts "clock_report: [format %-6s level] [join [lmap m $masters { format %-8s $m }] {}]"
for {set l 0} {$l < $level} {incr l} {
  set row {}
  foreach master $masters {
    set count [expr {[dict exists $levels "$l $master"] ? [dict get $levels "$l $master"] : 0}]
    dict incr by_master $master $count
    append row [format %-8s $count]
  }
  puts "clock_report: [format %-6s $l] $row"
}
puts "clock_report: [format %-6s all] [join [lmap m $masters { format %-8s [dict get $by_master $m] }] {}]"
puts "clock_report: [dict size $seen] clock cells in all, [expr {$level - 1}] levels"

# Clock arrival at a pin: the latest rise of any clock, less its edge time
proc clock_arrival {pin} {
  set latency ""
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    error "no timing vertex at [get_full_name $pin]"
  }
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {$latency eq "" || $time > $latency} {
      set latency $time
    }
  }
  $paths finish
  if {$latency eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $latency
}

# Sink groups
set groups {top_registers port_registers lane_clock_pins lane_registers line_buffer_srams lite_registers}
foreach group $groups {
  dict set arrivals $group {}
}
set lite_gclk [get_full_name [get_pins -hierarchical *lite*/GCLK]]
set port_names {}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]
foreach path [find_timing_paths -path_delay max -from [get_ports $inputs] -to [all_registers -data_pins] \
                -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_names [get_full_name [get_cells -of_objects [$path pin]]] 1
}
foreach path [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_outputs] \
                -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_names [get_full_name [get_cells -of_objects [[[$path path] start_path] pin]]] 1
}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  set arrival [clock_arrival $pin]
  if {[string match fakeram7* $ref]} {
    dict lappend arrivals line_buffer_srams $arrival
  } elseif {[regexp {^u_lane[0-3]/} $name]} {
    dict lappend arrivals lane_registers $arrival
  } else {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {"lite_clk" in $clocks} {
      dict lappend arrivals lite_registers $arrival
    } else {
      dict lappend arrivals top_registers $arrival
    }
  }
  if {[dict exists $port_names $name] && ![regexp {^u_lane[0-3]/} $name]} {
    dict lappend arrivals port_registers $arrival
    dict set port_arrival $name $arrival
  }
}
# A lane's clock pin is hierarchical in the flat design, so its arrival is
# the latest at the leaf pins on the lane's clock net.
foreach lane $lanes {
  set latest ""
  foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set arrival [clock_arrival $pin]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    puts "clock_report: FAIL no leaf pin on $lane/clk"
    exit 1
  }
  dict lappend arrivals lane_clock_pins $latest
}

puts "clock_report: clock arrival at $corner in ps (minimum, mean, maximum, spread, count)"
foreach group $groups {
  set values [dict get $arrivals $group]
  if {![llength $values]} {
    puts "clock_report: FAIL no sink in group $group"
    exit 1
  }
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock_report: %-18s %7.1f %7.1f %7.1f %6.1f %6d" $group $min $mean $max [expr {$max - $min}] [llength $values]]
}

# Port registers against their mean
set values [dict values $port_arrival]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
set worst ""
set beyond 0
dict for {name arrival} $port_arrival {
  set off [expr {$arrival - $mean}]
  if {abs($off) > $limit} {
    incr beyond
  }
  if {$worst eq "" || abs($off) > abs($worst_off)} {
    set worst $name
    set worst_off $off
  }
}
puts [format "clock_report: port registers %d, mean %.1f ps, worst %s %+.1f ps, %d beyond %.1f ps" \
  [dict size $port_arrival] $mean $worst $worst_off $beyond $limit]
set early [lsort -real -increasing -index 1 [lmap {name arrival} $port_arrival { list $name [expr {$arrival - $mean}] }]]
foreach row [lrange $early 0 4] {
  puts [format "clock_report: early port register %s %+.1f ps" {*}$row]
}
foreach row [lrange [lreverse $early] 0 4] {
  puts [format "clock_report: late port register %s %+.1f ps" {*}$row]
}
