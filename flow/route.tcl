# Detailed routing

source [file dirname [info script]]/setup.tcl
read_db $out/7_grt.odb
read_guides $out/7_grt.guide
set block [ord::get_db_block]
set reports $out/reports
set top_layer [dict get {ste_lane M6 ste_top M7} $design]

# Count the violations that the router left
# They are read from the router's report. The database's markers are not
# the router's alone: the top's held 122 where the report listed none.
proc router_report {} {
  set file [open $::reports/7_route_drc.rpt]
  set text [read $file]
  close $file
  return $text
}
proc count_violations {} {
  return [regexp -all -line {^violation type:} [router_report]]
}

# Route in detail
# The router stops after 20 rounds. A lane got to 2 or 3 violations by round
# 16 and then spent the next 25 rounds, up to 9 minutes each, without
# clearing them, so the last few are tried below instead. On the lane at a
# 1.65 um strap offset those rounds left more than they cleared (3, then 5,
# 7 and 12), so they are not yet a fix.
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 20 -verbose 1
set violations [count_violations]
puts "route: $violations violations after the first pass"

# Clear the last violations
# Each round takes the signal nets named in the router's report, removes
# their wires and routes them again along their guides, with every other wire
# kept.
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [router_report]]]
  set nets {}
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL"} {
      error "route: the report names $name, which is not in the design"
    }
    if {[$net isSpecial]} continue
    lappend nets $net
  }
  if {![llength $nets]} {
    puts "route: the violations name no signal net, so none is routed again"
    break
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route: round $round routes [llength $nets] nets again: [lmap net $nets { $net getName }]"
  file rename -force $reports/7_route_drc.rpt $reports/7_route_drc_$round.rpt
  detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 10 -verbose 1
  set violations [count_violations]
  puts "route: $violations violations after round $round"
}
write_db $out/7_route.odb
puts "route: $violations violations"

report_utilization 7_route

# Check antennas on the routed wires
check_antennas -report_file $reports/7_route_antenna.rpt
