# Block views

# Write the views with one corner loaded, because with several the fast view
# gets the slow clock-to-output.
source [file dirname [info script]]/setup.tcl
read_db $out/5_place.odb

# Read the constraints without a driving cell
set ::ste_views 1
read_sdc constraints/$design.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the abstract and the timing model
write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $out/${design}_[string tolower $corner].lib
puts "views: wrote $out/$design.lef and $out/${design}_[string tolower $corner].lib"
