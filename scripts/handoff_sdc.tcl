# Plain constraints of one mode

source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(ODB)
set mode $::env(SIGNOFF_MODE)

# Read the slow corner's parasitics first
# The port delays name the register clock pin nearest the mean clock arrival,
# and that pin is picked from the timing at hand. With the parasitics read
# first, the pick is the one that sign-off makes at its setup corner.
read_spef $::env(SPEF)

# Read the lanes' SRAM views
# The derates on the lane SRAMs then reach the written file, as in sign-off,
# for a flat run with both levels' netlists.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Resolve the project constraints in the mode
set ::clock_tree_built 1
read_sdc constraints/ste_top.sdc
puts "handoff: $mode source [format {setup %.2f %.2f hold %.2f %.2f} \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"

# Write them as plain SDC
write_sdc -no_timestamp $::env(SDC)

# Record the units
# A written SDC carries bare numbers in the session's units (ps and fF here),
# while sign-off's own sessions work in ns. The set_units line makes a reader
# in other units warn, or convert, in place of misreading every delay.
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  error "session units are not ps and fF"
}
set file [open $::env(SDC)]
set text [read $file]
close $file
set text [string map [list "current_design ste_top\n" "current_design ste_top\nset_units -time ps -capacitance fF\n"] $text]
set file [open $::env(SDC) w]
puts -nonewline $file $text
close $file
puts "handoff: wrote $::env(SDC)"
