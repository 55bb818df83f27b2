# Port timing of the top's Liberty view against the flat netlists

set corner $::env(CORNER)
set view $::env(VIEW)
set out $::env(OUT)
sta::set_thread_count $::env(THREADS)
puts "liberty_vs_flat: $view at $corner"
source [file dirname [info script]]/flat_design.tcl

# Read the block's ports from the final netlist
# The wrapper for the Liberty view takes them from the netlist that the view
# was written from, so both sessions time the same ports.
set ports {}
set file [open $::env(TOP_NETLIST)]
set in_top 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*module\s+ste_top\M} $line]} {
    set in_top 1
  } elseif {$in_top && [regexp {^\s*endmodule} $line]} {
    break
  } elseif {$in_top && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  }
}
close $file
if {![llength $ports]} {
  puts "liberty_vs_flat: FAIL no ports of ste_top found in $::env(TOP_NETLIST)"
  exit 1
}
puts "liberty_vs_flat: [llength $ports] port declarations"

# Link the view
if {$view eq "liberty"} {
  read_corner_cells $corner
  read_liberty $::env(LIB)
  # The early view serves the hold checks, as an integrator reads it
  if {[info exists ::env(EARLY_LIB)] && $::env(EARLY_LIB) ne ""} {
    read_liberty -min $::env(EARLY_LIB)
    puts "liberty_vs_flat: $::env(EARLY_LIB) read for hold"
  }
  set wrapper $::env(WORK_DIR)/liberty_vs_flat_wrapper.v
  set file [open $wrapper w]
  puts $file "module ste_wrapper ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  puts $file "  ste_top u_block ([join [lmap port $ports { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ste_wrapper
} elseif {$view eq "flat"} {
  read_corner_cells $corner
  set lanes [link_flat $::env(LANE_NETLIST) $::env(TOP_NETLIST)]
  read_flat_parasitics liberty_vs_flat $lanes
} else {
  puts "liberty_vs_flat: FAIL unknown view $view"
  exit 1
}

# Time the ports from the clock pin
# Both views get the same plain constraints: an ideal edge at the clk pin,
# the tree inside propagated, no outside delay, no driver and a 4 fF load.
# The register interface is compared on clk as well, because the view has no
# lite_clk and states those arcs against clk.
create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [all_clocks]
set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input" *] [get_ports clk]]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 4 [all_outputs]

# Write the worst slack through each port bit
proc write_slacks {path ports} {
  set file [open $path w]
  puts $file "port\tdirection\tsetup_ps\thold_ps"
  set timed 0
  foreach port $ports {
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list [get_full_name $port] $direction]
    foreach side {max min} {
      set path_ends [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $path_ends]} {
        lappend row [format %.1f [sta::time_sta_ui [[lindex $path_ends 0] slack]]]
        incr timed
      } else {
        lappend row "-"
      }
    }
    puts $file [join $row "\t"]
  }
  close $file
  return $timed
}
# Time the ports, flat also without derates
# The view's setup and hold checks carry the derates inside the block, as
# the lanes' views do, and its arcs take them from the session, as an
# integrator's do. Both sessions are compared with the sign-off derates on.
# The flat netlists are timed once more without them, and that table is
# shown beside, to tell what on-chip variation takes from each port.
if {$view eq "flat"} {
  set timed [write_slacks $::env(OUT_PLAIN) [concat $inputs [all_outputs]]]
  puts "liberty_vs_flat: $view $corner, $timed port checks timed without derates, written to $::env(OUT_PLAIN)"
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set timed [write_slacks $out [concat $inputs [all_outputs]]]
puts "liberty_vs_flat: $view $corner, $timed port checks timed with derates, written to $out"
