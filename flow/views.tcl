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

# Limit the transition at every input but the clock
# The timing model gives the lane's inputs scalar checks, so the top cannot
# see that a slow edge makes a lane's input hold buffer slow too. In flat
# timing of the e2e3aa1 top, prow_data[8] reached lane 3 over some 300 um and
# its hold buffer there took 270 ps. With 100 ps here the top's repair keeps
# every lane input sharp.
set view_file $out/views/${design}_[string tolower $corner].lib
set channel [open $view_file]
set text [read $channel]
close $channel
set limited 0
set lines {}
set pin ""
foreach line [split $text "\n"] {
  lappend lines $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {$pin ne "" && $pin ne "clk" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend lines "${indent}max_transition : 100;"
    incr limited
  }
}
if {!$limited} {
  error "views: no input pin found in $view_file"
}
set channel [open $view_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "views: $limited input pins limited to 100 ps of transition"
puts "views: wrote $out/views/$design.lef and $out/views/${design}_[string tolower $corner].lib from $source_stage"
