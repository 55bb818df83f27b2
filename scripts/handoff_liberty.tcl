# Top timing model

source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(ODB)

# Drop the driving cell from a copy of the constraints
# write_timing_model would add the input driver's delay to every arc, as it
# does for the lane. The top's SDC sets the driver unconditionally and is a
# stage input of the flow, so the single set_driving_cell command is left out
# of a copy and the copy is read in its place.
set file [open constraints/ste_top.sdc]
set lines [split [read $file] "\n"]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $lines] - [llength $kept] != 1} {
  error "expected exactly one set_driving_cell line in constraints/ste_top.sdc"
}
set sdc $::env(WORK_DIR)/ste_top_views_[string tolower $corner].sdc
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file

# Read the constraints and parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_wire_parasitics
read_spef $::env(SPEF)

# Write the model
set library ste_top_[string tolower $corner]
write_timing_model -library_name $library -cell_name ste_top $::env(LIB)
puts "handoff: wrote $::env(LIB) at $corner from $::env(SPEF)"

# Write an early view for hold analysis
# write_timing_model gives each output one clocked arc, from its latest path.
# Read alone, that view gave the integrator's hold checks at the outputs the
# latest clock-to-output: on the views of the clean rebuild at 68c3682, 159
# to 166 output hold checks at each corner read more than 5 ps better than
# flat timing (up to 43.5 ps at SS and 19.8 ps at FF). The early view is the
# same model with each output's clocked delay tables moved by the difference
# between the output's earliest and latest arrival from a register, timed as
# the model is: without derates, with no delay outside the block and the
# constraints' 4 fF load. Paths from the inputs are left out here, since the
# model gives them arcs of their own. An integrator reads it with read_liberty -min
# beside the view itself.
unset_timing_derate
set data_inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input" *] [get_ports clk]]
set_false_path -from $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set shifts {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set arrivals {}
    foreach side {max min} {
      set path_end [lindex [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1] 0]
      if {$path_end ne ""} {
        lappend arrivals [sta::time_sta_ui [$path_end data_arrival_time]]
      }
    }
    if {[llength $arrivals] == 2} {
      dict set shifts $name $rf [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
    }
  }
}
set file [open $::env(LIB)]
set text [read $file]
close $file
set early_lib [file rootname $::env(LIB)]_early.lib
set lines {}
set pin ""
set clocked 0
set moved 0
set largest 0.0
set table ""
foreach line [split $text "\n"] {
  if {[regexp {^(\s*)library\s*\(\s*"?([^")]+)"?\s*\)} $line -> indent name]} {
    set line "${indent}library (${name}_early) \{"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set clocked 0
  }
  if {[regexp {timing_type : rising_edge;} $line]} {
    set clocked 1
  } elseif {[regexp {timing_type : } $line]} {
    set clocked 0
  }
  if {[regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
    set table $rf
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  }
  if {$clocked && $table ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values]} {
    if {![dict exists $shifts $pin $table]} {
      error "handoff: no earliest and latest arrival at $pin for a $table edge, which the model's clocked arc needs"
    }
    set shift [dict get $shifts $pin $table]
    set largest [expr {min($largest, $shift)}]
    set values [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }]
    set line "${indent}values(\"[join $values ,]\");"
    set table ""
    incr moved
  }
  lappend lines $line
}
if {!$moved} {
  error "handoff: no clocked output arc found in $::env(LIB)"
}
set file [open $early_lib w]
puts -nonewline $file [join $lines "\n"]
close $file
puts [format "handoff: wrote %s at %s, %d clocked output tables moved, by up to %.1f ps" $early_lib $corner $moved $largest]
