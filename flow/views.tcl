# Block views

# Write the views with one corner loaded, because with several the fast view
# gets the slow clock-to-output.
source [file dirname [info script]]/setup.tcl
set source_stage $::env(VIEW_STAGE)
read_db $out/$source_stage.odb

# Read the constraints without a driving cell
# Past the clock tree the clock is propagated, so the model carries the
# lane's own insertion delay.
set ::ste_views 1
if {$source_stage ne "5_place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$design.sdc
set_wire_parasitics

# Read the extracted parasitics of the final layout, or estimate them before it
if {$source_stage eq "8_final"} {
  read_spef $out/8_final.spef
} else {
  estimate_parasitics -placement
}

# Write the abstract and the timing model
file mkdir $out/views
write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $out/views/${design}_[string tolower $corner].lib

# The registers' clock arrival, written beside the view
# The view gives the clock tree's longest and shortest paths alone. The top
# balances the lanes' registers against its own by their mean, so the mean
# goes into a file of its own, with the shortest and longest arrivals, as
# the timer gives them at the capturing edge of setup paths into each
# register data pin, with derates, as the top's tree stage measures its own.
set arrivals {}
foreach path [find_timing_paths -path_delay max -to [all_registers -data_pins] \
                -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [$path pin]]
  if {[string match *fakeram* [get_property $cell ref_name]]} continue
  lappend arrivals [sta::time_sta_ui [$path target_clk_delay]]
}
if {![llength $arrivals]} {
  error "views: no register found for the clock arrival"
}
set channel [open $out/views/${design}_[string tolower $corner].clock w]
puts $channel [format "register_data_pins %d\nearliest %.3f\nmean %.3f\nlatest %.3f" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
close $channel
puts "views: register clock arrival at [string tolower $corner]: [string map {\n {, }} [string trim [exec cat $out/views/${design}_[string tolower $corner].clock]]] ps"

# Input checks with the lane's derates, indexed by the input's edge
# write_timing_model sets the derates aside and times each input with the
# edge that the constraints give it, an ideal one here, and writes one scalar
# setup and hold check for it. In flat timing of the clean rebuild at
# 68c3682, prow_data[25] reached u_lane3 with a slow edge, the lane's input
# hold buffer then took 175 ps, and the path missed setup by 25.1 ps at SS,
# while the top, timed by a setup check of -58.1 ps at that pin, passed it.
# Measured here with the derates and a 100 ps edge, that check is +0.2 ps.
# So each check is measured again as write_timing_model measures it, the
# data's arrival at the register less the register's clock latency plus its
# setup time (for hold, the latency less the arrival plus the hold time),
# with the derates on and the input's edge at each index of a table. The
# worst path from the input stands for it, as write_timing_model takes the
# worst margin. The clock's uncertainty stays out, as the top adds its own.
set check_slews {5 25 50 100}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock clk $data_inputs
set checks {}
foreach slew $check_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set name [get_name $port]
    foreach rf {rise fall} {
      foreach {side kind} {max setup min hold} {
        set path_end [lindex [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1] 0]
        if {$path_end eq ""} continue
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set latency [sta::time_sta_ui [$path_end target_clk_delay]]
        set check [sta::time_sta_ui [$path_end margin]]
        if {$kind eq "setup"} {
          set value [expr {$arrival - $latency + $check}]
        } else {
          set value [expr {$latency - $arrival + $check}]
        }
        dict lappend checks [list $name $kind $rf] [format %.3f $value]
      }
    }
  }
}

# Write the checks into the view, and limit the transition at every input
# but the clock to the table's last index
# The top's repair then keeps every lane input within the table. In flat
# timing of the e2e3aa1 top, prow_data[8] reached lane 3 over some 300 um
# and its hold buffer there took 270 ps.
set view_file $out/views/${design}_[string tolower $corner].lib
set channel [open $view_file]
set text [read $channel]
close $channel
set index [join $check_slews ", "]
set limited 0
set tables 0
set lines {}
set pin ""
set kind ""
set skip 0
foreach line [split $text "\n"] {
  if {$skip} {
    set skip 0
    continue
  }
  if {[regexp {^(\s*)cell \(} $line -> indent] && !$tables} {
    lappend lines "  lu_table_template(input_check) \{"
    lappend lines "    variable_1 : constrained_pin_transition;"
    lappend lines "    index_1(\"$index\");"
    lappend lines "  \}"
    lappend lines ""
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set kind ""
  }
  if {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {}
  if {$kind ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent rf]} {
    set key [list $pin $kind $rf]
    if {![dict exists $checks $key] || [llength [dict get $checks $key]] != [llength $check_slews]} {
      error "views: no $kind check measured at $pin for a $rf edge, which write_timing_model gives"
    }
    lappend lines "${indent}${rf}_constraint(input_check) \{"
    lappend lines "${indent}  index_1(\"$index\");"
    lappend lines "${indent}  values(\"[join [dict get $checks $key] {, }]\");"
    set skip 1
    incr tables
    continue
  }
  lappend lines $line
  if {$pin ne "" && $pin ne "clk" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend lines "${indent}max_transition : [lindex $check_slews end];"
    incr limited
  }
}
if {!$limited || !$tables} {
  error "views: no input pin or no check found in $view_file"
}
set channel [open $view_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "views: $tables input checks written as tables over input edges of $index ps, $limited input pins limited to [lindex $check_slews end] ps of transition"
puts "views: wrote $out/views/$design.lef and $out/views/${design}_[string tolower $corner].lib from $source_stage"
