# The top's hold repair after the tree, with a wider margin
#
# Runs after cts.tcl on its database, in the same stage. On global-route
# parasitics the resizer's hold repair takes some 15 s an iteration at the
# top: on the fcfc7e2 tree it had 1,340 endpoints under its 15 ps margin
# there (worst -28.7 ps), and after 140 iterations and 35 minutes it had
# reached +2.2 ps. On placement parasitics the same repair takes two
# minutes. Repaired here to 25 ps instead of the tree stage's 10 ps, that
# tree took 107 more hold buffers, and global route's hold repair then found
# 58 endpoints under 15 ps and finished in 14 s.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_db $out/6_cts.odb
set block [ord::get_db_block]
set reports $out/reports

# Load both corners, the built tree's constraints and placement parasitics
define_slow_and_fast_scenes
keep_to_approved_cells
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_wire_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair hold at both corners to the wider margin
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts_hold_top: [expr {[llength [$block getInsts]] - $before}] cells added by hold repair to $::env(CTS_HOLD_MARGIN) ps"
report_slack cts_hold
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/6_cts_hold_paths.txt
write_db $out/6_cts.odb
