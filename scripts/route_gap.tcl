# Global route against detailed route timing

set way $::env(WAY)
set result $::env(OUT)
puts "route_gap: $way session"

# Check the inputs
set inputs [list $::env(ODB) $::env(LANE_DIR)/views/ste_lane.lef $::env(LANE_DIR)/views/ste_lane_ss.lib \
  $::env(LANE_DIR)/views/ste_lane_ff.lib $::env(CELLS_DIR)/dont_use.txt constraints/ste_top.sdc]
foreach name {SPEF PATHS} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend inputs {*}$::env($name)
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "route_gap: FAIL missing input $file"
    exit 1
  }
}

proc read_both {file} {
  foreach scene {ss ff} {
    read_spef -corner $scene $file
  }
}

# Replay the global route stage
# The global route that 7_grt.odb was timed on is not in the database, and
# its guides cannot carry an estimate (GRT-0008). A fresh full route of
# 7_grt.odb differs from the flow's incremental routes (-16.7 ps against
# +9.8 ps), so the stage itself runs again from 6_cts.odb, into a folder of
# its own, and is timed where it ends.
set ::env(DESIGN) ste_top
set ::env(BUILD_DIR) [file dirname $result]
if {$way eq "replay"} {
  set replay $::env(BUILD_DIR)/replay
  file mkdir $replay/reports
  file delete $replay/6_cts.odb
  file link -symbolic $replay/6_cts.odb [file normalize $::env(ODB)]
  set ::env(BUILD_DIR) $replay
  set ::env(GRT_HOLD_MARGIN) $::env(HOLD_MARGIN)
  set ::env(GRT_SHIFT_HOLD_MARGIN) $::env(HOLD_MARGIN)
  puts "route_gap: running flow/grt.tcl from $::env(ODB) in $replay"
  source flow/grt.tcl
  estimate_parasitics -global_routing -spef_file $result.spef
  puts "route_gap: wrote $result.spef"
} else {
  # Load the top as the ECO stage does
  source flow/setup.tcl
  source flow/corners.tcl
  read_db $::env(ODB)
  set block [ord::get_db_block]
  define_slow_and_fast_scenes
  keep_to_approved_cells

  # Bring in the parasitics
  # The routed way reads the extraction before and after the constraints, as
  # flow/eco.tcl does. The mixed way reads it before them alone, so that the
  # port budgets are set as in the ECO stage, and then one SPEF per trial.
  if {$way in {routed mixed}} {
    read_both $::env(SPEF)
  }
  set ::clock_tree_built 1
  read_sdc constraints/ste_top.sdc
  set_wire_parasitics
  if {$way eq "routed"} {
    read_both $::env(SPEF)
  }
}
if {$way ne "mixed"} {
  report_slack route_gap_$way
}

# Name a path's start as its pin or port
proc start_pin {end} {
  get_full_name [get_property $end startpoint]
}

# Pick the worst setup endpoints at SS
if {$way eq "routed"} {
  set listed [open $result.paths w]
  foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count $::env(COUNT) \
                 -endpoint_path_count 1 -sort_by_slack] {
    puts $listed "[start_pin $end]\t[get_full_name [$end pin]]"
  }
  close $listed
  set paths_file $result.paths
} else {
  set paths_file $::env(PATHS)
}
set file [open $paths_file]
set paths [lmap line [split [string trim [read $file]] "\n"] { split $line \t }]
close $file
puts "route_gap: [llength $paths] paths"

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  if {$found eq ""} {
    puts "route_gap: FAIL $name is not in the design"
    exit 1
  }
  return $found
}

# Write each path in full, and the nets on its data and clock paths
proc write_paths {tag} {
  set json [open $::result.$tag.json w]
  puts $json "\["
  set first 1
  foreach path $::paths {
    lassign $path start end
    set found [find_timing_paths -path_delay max -scenes ss -from [pin_or_port $start] -to [pin_or_port $end]]
    if {![llength $found]} {
      puts "route_gap: FAIL no timed path $start -> $end"
      exit 1
    }
    sta::redirect_string_begin
    report_checks -path_delay max -scenes ss -from [pin_or_port $start] -to [pin_or_port $end] \
      -format json -fields {slew cap fanout}
    set text [sta::redirect_string_end]
    if {!$first} {
      puts $json ","
    }
    set first 0
    puts $json $text
  }
  puts $json "\]"
  close $json
  puts "route_gap: wrote $::result.$tag.json"
}

# Measure each net's wires by layer, its vias and its pins' half-perimeter
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc wire_layers {net} {
  set lengths {}
  set vias 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  set walk [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        incr vias
        continue
      }
      set layer [[$shape getTechLayer] getName]
      dict incr lengths $layer [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    }
  }
  list $lengths $vias
}

proc sta_net {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set net [get_nets -quiet [string map {\\ {}} $name]]
  }
  return $net
}

proc path_nets {tag} {
  set file [open $::result.$tag.json]
  set text [read $file]
  close $file
  set names {}
  foreach {match name} [regexp -all -inline {"net": "([^"]+)"} $text] {
    dict set names [string map [list "\\\\" "\\"] $name] 1
  }
  dict keys $names
}

proc write_nets {tag} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set table [open $::result.$tag.nets w]
  set nets {}
  foreach name [path_nets $tag] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      puts "route_gap: FAIL net $name of a path is not in the database"
      exit 1
    }
    lappend nets $net
    lassign [wire_layers $net] lengths vias
    set layers [lmap {layer length} $lengths { format %s=%.3f $layer [expr {double($length) / $units}] }]
    puts $table [join [list $name [$net getSigType] [format %.3f [expr {double([pin_box $net]) / $units}]] \
      [llength [$net getITerms]] $vias [join $layers ,]] \t]
  }
  close $table
  puts "route_gap: wrote [llength $nets] nets to $::result.$tag.nets"
  return $nets
}

# Time the paths and measure their nets
if {$way eq "routed"} {
  write_paths routed
  write_nets routed

  # List the macros and lanes for the placement of the nets
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set table [open $result.macros w]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]] \t]
  }
  close $table
} elseif {$way eq "replay"} {
  write_paths $way
  set nets [lmap net [write_nets $way] { sta_net [$net getName] }]
  report_wire_length -net $nets -global_route -verbose -file $result.global.lengths
  puts "route_gap: wrote $result.global.lengths"
  read_guides $::env(GUIDE)
  report_wire_length -net $nets -global_route -verbose -file $result.guide.lengths
  puts "route_gap: wrote $result.guide.lengths"
} else {
  # Time the paths on each trial's parasitics
  # A trial line holds a name and its SPEF, which replaces every net's
  # parasitics. Only setup at SS is read, so the FF scene takes the same file.
  set file [open $::env(TRIALS)]
  set trials [lmap line [split [string trim [read $file]] "\n"] { split $line \t }]
  close $file
  set table [open $result.trials w]
  foreach trial $trials {
    lassign $trial name spef
    if {![file readable $spef]} {
      puts "route_gap: FAIL missing input $spef"
      exit 1
    }
    read_both $spef
    foreach path $paths {
      lassign $path start end
      set found [find_timing_paths -path_delay max -scenes ss -from [pin_or_port $start] -to [pin_or_port $end]]
      set check [lindex $found 0]
      puts $table [join [list $name $start $end [format %.2f [sta::time_sta_ui [$check slack]]]] \t]
    }
    report_slack route_gap_$name
    if {$name eq "global"} {
      write_paths $name
    }
    puts "route_gap: trial $name timed"
  }
  close $table
  puts "route_gap: wrote $result.trials"
}
puts "route_gap: PASS $way session"
