# Timing views for the hand-off
#
# The top: DESIGN=ste_top ODB=... SPEF=... LIB=... PORTS="..." writes the
# model with write_timing_model and then its input checks and clocked output
# arcs from the measurements of scripts/handoff_ports.tcl.
# A lane: DESIGN=ste_lane SOURCE_LIB=... LIB=... PORTS="..." takes the
# lane's own view and writes its clocked output arcs from the measurements;
# its input checks carry the derates already.
# Each also writes an early view (LIB with _early before .lib) whose clocked
# arcs give the earliest arrivals, for hold analysis. Read alone, a view
# gave the integrator's hold checks at the outputs the latest
# clock-to-output: on the views of the clean rebuild at 68c3682, 159 to 166
# output hold checks at each corner read more than 5 ps better than flat
# timing.

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/handoff_constraints.tcl

if {$design eq "ste_top"} {
  read_db $::env(ODB)

  # Read the constraints and parasitics
  set ::clock_tree_built 1
  read_sdc [write_view_constraints $::env(WORK_DIR)/ste_top_views_[string tolower $corner].sdc]
  set_wire_parasitics
  read_spef $::env(SPEF)

  # Write the model
  set library ste_top_[string tolower $corner]
  write_timing_model -library_name $library -cell_name ste_top $::env(LIB)
  puts "handoff: wrote $::env(LIB) at $corner from $::env(SPEF)"
  set source_lib $::env(LIB)
} else {
  set source_lib $::env(SOURCE_LIB)
}

# Read the ports' measurements
# scripts/handoff_ports.tcl measures them, one session for each output load
# (see there why), the input checks in the session of the constraints' load.
set ports {}
foreach measured $::env(PORTS) {
  source $measured
}
set loads [lsort -real -unique [lmap key [dict keys $ports] { if {[lindex $key 0] ne "arc"} continue; lindex $key 4 }]]
puts "handoff: [dict size $ports] port figures read, outputs at loads of [join $loads {, }] fF"

# Write the view and its early view
# The clocked and combinational output arcs of the view take the latest
# arrivals, those of the early view the earliest; the checks are the same
# in both. Every check and arc table of the model must find its
# measurement.
proc rewrite_view {text early ports loads with_checks} {
  set lines {}
  set pin ""
  set capacitance ""
  set type ""
  set related ""
  set table ""
  set counts {checks 0 tables 0}
  foreach line [split $text "\n"] {
    if {$early && [regexp {^(\s*)library\s*\(\s*"?([^")]+)"?\s*\)} $line -> indent name]} {
      set line "${indent}library (${name}_early) \{"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set capacitance ""
      set type ""
    }
    if {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> value]} {
      set capacitance $value
    }
    if {[regexp {timing_type : (\w+);} $line -> type]} {}
    if {[regexp {related_pin : "([^"]+)";} $line -> related]} {}
    if {[regexp {^(\s*)(cell|rise|fall)_(rise|fall|transition|constraint)\((\w+)\) \{} $line -> indent first second template]} {
      set table [list $first $second $template]
      lappend lines $line
      continue
    }
    if {$table ne "" && [regexp {^(\s*)(index_1|values)\("([^"]*)"\);} $line -> indent field values]} {
      lassign $table first second template
      if {$with_checks && $type in {setup_rising hold_rising} && $second eq "constraint" && $template eq "scalar"} {
        set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        set key [list check $pin $kind $first]
        if {![dict exists $ports $key]} {
          error "handoff: no $kind check measured at $pin for a $first edge, which the model gives"
        }
        set line "${indent}values(\"[dict get $ports $key]\");"
        dict incr counts checks
        set table ""
      } elseif {$type in {rising_edge combinational}} {
        if {$first eq "cell"} {
          set rf $second
          set quantity delay
        } else {
          set rf $first
          set quantity slew
        }
        set side [expr {$early ? "min" : "max"}]
        set figures {}
        foreach load $loads {
          if {$type eq "rising_edge"} {
            set key [list arc $pin $rf $side $load]
          } else {
            set key [list comb $related $pin $rf $side $load]
          }
          if {![dict exists $ports $key]} {
            error "handoff: no $rf arc measured at $pin with $load fF, which the model's $type arc from $related needs"
          }
          lappend figures [lindex [dict get $ports $key] [expr {$quantity eq "delay" ? 0 : 1}]]
        }
        if {$capacitance eq ""} {
          error "handoff: no capacitance read at $pin"
        }
        if {$field eq "index_1"} {
          set index [lmap load $loads { format %.5f [expr {$capacitance + $load}] }]
          set line "${indent}index_1(\"[join $index {, }]\");"
        } else {
          set line "${indent}values(\"[join $figures ,]\");"
          dict incr counts tables
          set table ""
        }
      }
    }
    lappend lines $line
  }
  if {($with_checks && ![dict get $counts checks]) || ![dict get $counts tables]} {
    error "handoff: no check or no clocked table rewritten"
  }
  return [list [join $lines "\n"] $counts]
}

set with_checks [expr {$design eq "ste_top"}]
set file [open $source_lib]
set text [read $file]
close $file
lassign [rewrite_view $text 0 $ports $loads $with_checks] late counts
set file [open $::env(LIB) w]
puts -nonewline $file $late
close $file
puts "handoff: wrote $::env(LIB): [dict get $counts checks] checks with derates, [dict get $counts tables] arc tables at the latest arrival"
set early_lib [file rootname $::env(LIB)]_early.lib
lassign [rewrite_view $text 1 $ports $loads $with_checks] early counts
set file [open $early_lib w]
puts -nonewline $file $early
close $file
puts "handoff: wrote $early_lib: [dict get $counts tables] arc tables at the earliest arrival"
