# Timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_db $out/7_route.odb
set block [ord::get_db_block]
set reports $out/reports

# Load both corners and the built tree's constraints
define_slow_and_fast_scenes
keep_to_approved_cells
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_wire_parasitics

# Extract the routed wires
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/7_eco_before.spef
read_spef $out/7_eco_before.spef
report_slack eco_extracted

# Note every cell's master and place
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [cell_states]

# Repair slew, setup and hold with margins
# The margins cover the difference between this extraction and sign-off's.
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 10

# Legalize the changed cells alone
set after [cell_states]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco: [llength $changed] cells added, resized or moved"

# Rip up the wires of every net on a changed cell
set ripped 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
}
puts "eco: $ripped nets ripped up"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# Route the ripped nets
set top_layer [dict get {ste_lane M6 ste_top M7} $design]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
set violations 0
foreach category [$block getMarkerCategories] {
  incr violations [$category getMarkerCount]
}
puts "eco: $violations routing violations"
check_antennas -report_file $reports/7_eco_antenna.rpt

# Report timing on a fresh extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/7_eco.spef
read_spef $out/7_eco.spef
report_slack eco_done
report_tns > $reports/7_eco_tns.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/7_eco_paths_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/7_eco_paths_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.txt
report_utilization 7_eco

write_db $out/7_eco.odb
