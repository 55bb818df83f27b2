# Constraints of the top's timing views

# Write a copy of the constraints without the driving cell, and return it
# write_timing_model would add the input driver's delay to every arc, as it
# does for the lane. The top's SDC sets the driver unconditionally and is a
# stage input of the flow, so the single set_driving_cell command is left out
# of a copy and the copy is read in its place.
proc write_view_constraints {path} {
  set file [open constraints/ste_top.sdc]
  set lines [split [read $file] "\n"]
  close $file
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $lines] - [llength $kept] != 1} {
    error "expected exactly one set_driving_cell line in constraints/ste_top.sdc"
  }
  set file [open $path w]
  puts $file [join $kept "\n"]
  close $file
  return $path
}
