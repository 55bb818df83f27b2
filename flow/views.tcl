# Block views

# Write the views with one corner loaded, because with several the fast view
# gets the slow clock-to-output.
source [file dirname [info script]]/setup.tcl
read_db $out/5_place.odb

# Read the constraints without a driving cell
set ::ste_views 1
read_sdc constraints/$design.sdc
set_wire_parasitics
estimate_parasitics -placement

# Write the abstract and the timing model
file mkdir $out/views
write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $out/views/${design}_[string tolower $corner].lib
puts "views: wrote $out/views/$design.lef and $out/views/${design}_[string tolower $corner].lib"
