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
