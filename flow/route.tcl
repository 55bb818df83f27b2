# Detailed routing

source [file dirname [info script]]/setup.tcl
set script [info script]
set reports $out/reports

# Report on the written database, in a session of its own
# The database written is the round with the fewest violations, which need
# not be the one in memory at the end, so this script runs itself again
# with ROUTE_REPORTS set, and that session reads the file and reports.
if {[info exists ::env(ROUTE_REPORTS)]} {
  read_db $out/7_route.odb
  report_utilization 7_route
  check_antennas -report_file $reports/7_route_antenna.rpt
  exit
}

read_db $out/7_grt.odb
read_guides $out/7_grt.guide
set block [ord::get_db_block]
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
# clearing them, so the last few are tried below instead.
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 20 -verbose 1
set violations [count_violations]
puts "route: $violations violations after the first pass"
write_db $out/7_route.odb
file copy -force $reports/7_route_drc.rpt $reports/7_route_drc_pass0.rpt
set best $violations
set best_round 0

# The windows around the router's markers
# Each marker's box, grown by 0.5 um on every side, in database units. A
# report that names violations but gives no box for one of them stops the
# run, since the rounds below could not be aimed.
proc marker_windows {} {
  set windows {}
  set margin 500
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach {match x0 y0 x1 y1} [regexp -all -inline -line \
      {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} [router_report]] {
    lappend windows [list [expr {round($x0 * $units) - $margin}] [expr {round($y0 * $units) - $margin}] \
                          [expr {round($x1 * $units) + $margin}] [expr {round($y1 * $units) + $margin}]]
  }
  if {[llength $windows] != [count_violations]} {
    error "route: [count_violations] violations in the report but [llength $windows] boxes read"
  }
  return $windows
}

# The signal nets to route again around the markers
# The nets that the report names, and every signal net of a standard cell
# that overlaps a window. Routing the named nets alone left the lane worse (3
# violations, then 5, 7 and 12), since their neighbours' wires held the
# same spots.
proc nets_near_markers {block} {
  set nets {}
  foreach name [regexp -all -inline {net:[^ \t\n]+} [router_report]] {
    # The database escapes brackets in names, and a report may not.
    set name [string range $name 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL" && ![string match {*\\*} $name]} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "route: the report names $name, which is not in the design"
    }
    dict set nets [$net getName] $net
  }
  set windows [marker_windows]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  set signal {}
  dict for {name net} $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lappend signal $net
  }
  return $signal
}

# Clear the last violations
# A round removes the wires of the nets near the markers and routes them
# again along their guides, with every other wire kept. The database with the
# fewest violations is the one written, so a round that leaves more than it
# cleared costs only its time. On the lane a round took about 25 minutes
# (265 nets around 20 markers), so only one is run.
for {set round 1} {$violations > 0 && $round <= 1} {incr round} {
  set nets [nets_near_markers $block]
  if {![llength $nets]} {
    puts "route: no signal net lies near the markers, so none is routed again"
    break
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route: round $round routes [llength $nets] nets again: [lmap net $nets { $net getName }]"
  detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 10 -verbose 1
  set violations [count_violations]
  file copy -force $reports/7_route_drc.rpt $reports/7_route_drc_round$round.rpt
  puts "route: $violations violations after round $round"
  if {$violations < $best} {
    write_db $out/7_route.odb
    set best $violations
    set best_round $round
  }
}
file copy -force [expr {$best_round ? "$reports/7_route_drc_round$best_round.rpt" : "$reports/7_route_drc_pass0.rpt"}] \
  $reports/7_route_drc.rpt
puts "route: $best violations in the written database (round $best_round)"

# Report on the written database
set ::env(ROUTE_REPORTS) 1
exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
