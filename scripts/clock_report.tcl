# Clock network report of the flat top and its lanes

set corner $::env(CORNER)
sta::set_thread_count $::env(THREADS)
source [file dirname [info script]]/flat_design.tcl
set lanes [open_flat_design clock_report $corner]
set ::clock_tree_built 1
source constraints/ste_top.sdc
puts "clock_report: corner $corner, mode $mode"

# Clock cells by stage
set network [walk_clock_network]
set clock_cells [dict get $network cells]
set clock_nets [dict get $network nets]
set levels {}
set stages 0
dict for {name entry} $clock_cells {
  lassign $entry level ref
  dict incr levels "$level [regsub {_ASAP7_75t_[A-Z]+$} $ref {}]"
  set stages [expr {max($stages, $level + 1)}]
}
set masters [lsort -unique [lmap key [dict keys $levels] { lindex $key 1 }]]
set by_master {}
puts "clock_report: clock cells by level"
puts "clock_report: [format %-6s level] [join [lmap m $masters { format %-8s $m }] {}]"
for {set l 0} {$l < $stages} {incr l} {
  set row {}
  foreach master $masters {
    set count [expr {[dict exists $levels "$l $master"] ? [dict get $levels "$l $master"] : 0}]
    dict incr by_master $master $count
    append row [format %-8s $count]
  }
  puts "clock_report: [format %-6s $l] $row"
}
puts "clock_report: [format %-6s all] [join [lmap m $masters { format %-8s [dict get $by_master $m] }] {}]"
puts "clock_report: [dict size $clock_cells] clock cells in all, $stages levels"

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

# Clock stages ahead of a pin, from the walk
proc sink_depth {pin} {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $::clock_nets $net]} {
    error "the clock walk does not reach [get_full_name $pin] (net $net)"
  }
  return [dict get $::clock_nets $net]
}

# Sink groups
set top_clock_pins {}
set groups {top_registers port_registers lane_clock_pins lane_registers lane_srams line_buffer_srams lite_registers}
foreach group $groups {
  dict set arrivals $group {}
  dict set depths $group {}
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
  set depth [sink_depth $pin]
  if {[string match fakeram7* $ref]} {
    set group line_buffer_srams
  } elseif {[string match fakeram* $ref]} {
    set group lane_srams
  } elseif {[regexp {^u_lane[0-3]/} $name]} {
    set group lane_registers
  } else {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {"lite_clk" in $clocks} {
      set group lite_registers
    } else {
      set group top_registers
      lappend top_clock_pins $pin
    }
  }
  dict lappend arrivals $group $arrival
  dict lappend depths $group $depth
  if {[dict exists $port_names $name] && ![regexp {^u_lane[0-3]/} $name]} {
    dict lappend arrivals port_registers $arrival
    dict lappend depths port_registers $depth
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
  dict lappend depths lane_clock_pins [dict get $clock_nets $lane/clk]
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

puts "clock_report: clock stages from the clk port at $corner (minimum, mean, maximum, count)"
foreach group $groups {
  set values [dict get $depths $group]
  if {[llength $values] != [llength [dict get $arrivals $group]]} {
    puts "clock_report: FAIL group $group has [llength $values] depths for [llength [dict get $arrivals $group]] sinks"
    exit 1
  }
  set mean [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
  puts [format "clock_report: depth %-18s %4d %6.2f %4d %6d" $group \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Split the top registers' insertion by stage kind
# Each register's latest clock path is cut into cell delays, by the kind of
# cell, and wire delays from a driver to the next input. The kinds come from
# the names that the tree stage gives its cells.
proc stage_kind {cell} {
  set name [lindex [split [get_full_name $cell] /] end]
  if {[string match ICG* [get_property $cell ref_name]]} {
    return gate
  }
  if {[string match *delay* $name]} {
    return delay
  }
  if {[string match *leaf* $name]} {
    return leaf
  }
  if {[regexp {^(lane_trunk|lane_clock|sram_clock)|_repeat[0-9]+$} $name]} {
    return trunk
  }
  return tree
}

proc pin_arrival {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::pin_arrivals $name]} {
    dict set ::pin_arrivals $name [clock_arrival $pin]
  }
  return [dict get $::pin_arrivals $name]
}

proc latest_clock_path {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop\)} [$path tag]]} continue
    if {$latest eq "" || [$path arrival] > $latest_arrival} {
      set latest [$path pins]
      set latest_arrival [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clock path to [get_full_name $pin]"
  }
  if {[get_full_name [lindex $latest end]] ne [get_full_name $pin]} {
    set latest [lreverse $latest]
  }
  return $latest
}

set kinds {trunk tree delay gate leaf wire}
set pin_arrivals {}
set kind_sums {}
set kind_counts {}
foreach kind $kinds {
  dict set kind_sums $kind 0.0
  dict set kind_counts $kind 0
}
set origin_sum 0.0
foreach pin $top_clock_pins {
  set pins [latest_clock_path $pin]
  set previous [lindex $pins 0]
  set origin [pin_arrival $previous]
  foreach next [lrange $pins 1 end] {
    set step [expr {[pin_arrival $next] - [pin_arrival $previous]}]
    if {[get_property $previous direction] eq "input" && [get_property $next direction] eq "output"} {
      set kind [stage_kind [get_cells -of_objects $next]]
      dict incr kind_counts $kind
    } else {
      set kind wire
    }
    dict set kind_sums $kind [expr {[dict get $kind_sums $kind] + $step}]
    set previous $next
  }
  set origin_sum [expr {$origin_sum + $origin}]
}
set count [llength $top_clock_pins]
set insertion [expr {[tcl::mathop::+ {*}[dict values $kind_sums]] / $count}]
puts [format "clock_report: top register insertion at %s by stage kind, mean of %d registers (ps, stages, share)" $corner $count]
foreach kind $kinds {
  set mean [expr {[dict get $kind_sums $kind] / $count}]
  set stages [expr {double([dict get $kind_counts $kind]) / $count}]
  puts [format "clock_report: insertion %-6s %7.1f %6.2f %5.1f%%" $kind $mean $stages [expr {100.0 * $mean / $insertion}]]
}
set mean_arrival [expr {[tcl::mathop::+ {*}[dict get $arrivals top_registers]] / [llength [dict get $arrivals top_registers]]}]
set origin [expr {$origin_sum / $count}]
puts [format "clock_report: insertion all    %7.1f against a mean arrival of %.1f ps, %.1f ps at the clock port" \
  $insertion $mean_arrival $origin]
if {abs($insertion + $origin - $mean_arrival) > 0.5} {
  puts "clock_report: FAIL the stage kinds do not add up to the top registers' mean arrival"
  exit 1
}
set stage_sum [expr {double([tcl::mathop::+ {*}[dict values $kind_counts]]) / $count}]
set depth_mean [expr {double([tcl::mathop::+ {*}[dict get $depths top_registers]]) / $count}]
if {abs($stage_sum - $depth_mean) > 0.005} {
  puts [format "clock_report: FAIL the paths give %.2f stages to the top registers and the walk %.2f" $stage_sum $depth_mean]
  exit 1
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
