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
puts "views: wrote $out/views/$design.lef and $out/views/${design}_[string tolower $corner].lib from $source_stage"
