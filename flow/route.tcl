# Detailed routing

source [file dirname [info script]]/setup.tcl
read_db $out/7_grt.odb
read_guides $out/7_grt.guide
set block [ord::get_db_block]
set reports $out/reports
set top_layer [dict get {ste_lane M6 ste_top M7} $design]

# Route in detail
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
write_db $out/7_route.odb

# Count the violations left
set violations 0
foreach category [$block getMarkerCategories] {
  incr violations [$category getMarkerCount]
}
puts "route: $violations violations"

report_utilization 7_route

# Check antennas on the routed wires
check_antennas -report_file $reports/7_route_antenna.rpt
