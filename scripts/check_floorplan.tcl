# Floorplan and scan check
#
# Usage: DESIGN=ste_lane ODB=build/ste_lane/5_place.odb openroad -exit scripts/check_floorplan.tcl
# With SELF_TEST=1 the check first passes the database as it is, then breaks it
# in memory in several ways and must fail on each.

set design $::env(DESIGN)
set odb_file $::env(ODB)
set self_test [expr {[info exists ::env(SELF_TEST)] && $::env(SELF_TEST)}]
if {![file exists $odb_file]} {
  puts "floorplan: FAIL missing database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Convert database units to um
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Instances of one master, by name
proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Edge of the die that a pin sits on
proc pin_side {bterm} {
  set die [$::block getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side ""
  set best ""
  foreach {name distance} $distances {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set side $name
    }
  }
  return $side
}

# Highest routing layer number of a pin
proc pin_layer {bterm} {
  set level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [expr {max($level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  return $level
}

# Nets a net reaches through repair buffers, itself included
proc buffer_tree {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] && [llength $found] < 64} {
    set next {}
    foreach item $frontier {
      if {$item eq "NULL" || $item in $found} continue
      lappend found $item
      foreach iterm [$item getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Scan flops whose SI a net reaches, directly or through repair buffers
proc next_scan_flops {net} {
  set flops {}
  foreach item [buffer_tree $net] {
    foreach iterm [$item getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

proc run_checks {} {
  set failures {}
  set design $::design
  set block $::block
  set core [$block getCoreArea]
  set tolerance [expr {int(0.1 * $::dbu)}]

  # Measure utilization
  # Standard cells with taps over the core less the macros.
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  puts [format "floorplan: utilization %.1f%% (cells %.0f um2, free core %.0f um2)" $utilization $cell_area $free_area]
  # The outline gives 53% with the hold buffers, which come after placement,
  # so a placed lane stands a few points lower.
  if {$design eq "ste_lane" && ($utilization < 46.0 || $utilization > 56.0)} {
    lappend failures [format "utilization %.1f%% is not within 46 to 56%%" $utilization]
  }

  # Check the outline
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  puts [format "floorplan: die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
  if {$design eq "ste_top" && abs($ratio - 2.0) > 0.04} {
    lappend failures [format "top outline ratio %.3f is not 2:1" $ratio]
  }

  # Check macro placement and orientation
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] lies outside the core"
    }
  }
  if {$design eq "ste_lane"} {
    set images [instances_of fakeram_256x128]
    set planes [instances_of fakeram_256x64]
    if {[llength $images] != 2 || [llength $planes] != 2} {
      lappend failures "lane holds [llength $images] image and [llength $planes] plane SRAMs, not 2 and 2"
    } else {
      set orients [lsort [lmap inst $images { $inst getOrient }]]
      if {$orients ne {MY R0}} {
        lappend failures "image SRAMs are $orients, not one MY and one R0"
      }
      foreach inst $images {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY" && abs([$box xMin] - [$core xMin]) > $tolerance} {
          lappend failures "mirrored image SRAM [$inst getName] is not at the west core edge"
        }
        if {abs([$box yMin] - [$core yMin]) > $tolerance} {
          lappend failures "image SRAM [$inst getName] is not flush with the south core edge"
        }
      }
      foreach inst $planes {
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} {
          lappend failures "plane SRAM [$inst getName] is [$inst getOrient], not R0 with pins west"
        }
        if {abs([$box xMax] - [$core xMax]) > $tolerance} {
          lappend failures "plane SRAM [$inst getName] is not at the east core edge"
        }
      }
    }
  } else {
    set lanes [instances_of ste_lane]
    if {[llength $lanes] != 4} {
      lappend failures "top holds [llength $lanes] lanes, not 4"
    }
    set previous ""
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes] {
      set box [$inst getBBox]
      if {[$inst getOrient] ne "R0"} {
        lappend failures "lane [$inst getName] is [$inst getOrient], not R0"
      }
      if {abs([$box yMin] - [$core yMin]) > $tolerance} {
        lappend failures "lane [$inst getName] is not on the south core edge"
      }
      if {$previous ne ""} {
        set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        if {$channel > 12.0 + 1e-6 || $channel < 0} {
          lappend failures [format "channel west of %s is %.2f um, not 0 to 12" [$inst getName] $channel]
        }
      }
      set previous $inst
    }
    set buffers [instances_of fakeram7_256x256]
    set orients [lsort [lmap inst $buffers { $inst getOrient }]]
    if {$orients ne {MY MY R0 R0}} {
      lappend failures "line buffers are $orients, not two facing pairs"
    }
  }

  # Check keep-outs around macros
  # No standard cell may lie within 1.08 um of a macro in x or 0.54 um in y.
  set halo_x [expr {int(1.08 * $::dbu)}]
  set halo_y [expr {int(0.54 * $::dbu)}]
  set intrusions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
          [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
        incr intrusions
        if {$intrusions <= 3} {
          puts "floorplan: [$inst getName] lies in the keep-out of [$macro getName]"
        }
      }
    }
  }
  if {$intrusions} {
    lappend failures "$intrusions cells in macro keep-outs"
  }

  # Check pin sides and layers
  set top_level [dict get {ste_lane 6 ste_top 7} $design]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
      lappend failures "port $name has no pin"
      continue
    }
    if {$design eq "ste_lane"} {
      set want [expr {[string match nbr_in_* $name] ? "west" : [string match nbr_out_* $name] ? "east" : "north"}]
    } else {
      if {[regexp {^(clk|rst_n|s_left_|s_right_|s_plane_|m_plane_)} $name]} {
        set want west
      } elseif {[regexp {^(s_axil_|irq|lite_clk_en)} $name]} {
        set want north
      } else {
        set want east
      }
    }
    set side [pin_side $bterm]
    if {$side ne $want} {
      lappend failures "port $name is on the $side edge, not $want"
    }
    if {[pin_layer $bterm] > $top_level} {
      lappend failures "port $name is above M$top_level"
    }
  }

  # Check supply layers
  # The lane's grid ends on M6; the top's reaches M9.
  set supply_top [dict get {ste_lane 6 ste_top 9} $design]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_top} {
          lappend failures "supply net [$net getName] has a wire on [$layer getName]"
          break
        }
      }
    }
  }

  # Trace the scan chains
  # Each chain runs from scan_in[i] through SI and QN to scan_out[i].
  set flops 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr flops }
    if {[regexp {^DFF} $master]} { incr plain }
  }
  if {$plain} {
    lappend failures "$plain flops are not scan flops"
  }
  set chained 0
  for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set seen {}
    while {1} {
      set loads [next_scan_flops $net]
      if {[llength $loads] > 1} {
        lappend failures "chain $chain forks at [$net getName] into [llength $loads] scan inputs"
      }
      set next [lindex $loads 0]
      if {$next eq "" || [dict exists $seen [$next getName]]} break
      dict set seen [$next getName] 1
      incr length
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} break
    }
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$out ni [buffer_tree $net]} {
      lappend failures "chain $chain does not end on scan_out\[$chain\]"
    }
    puts "floorplan: chain $chain holds $length flops"
    incr chained $length
  }
  if {$chained != $flops} {
    lappend failures "chains hold $chained of $flops scan flops"
  }
  return $failures
}

# Report failures and return whether any
proc judge {label} {
  if {[catch {run_checks} failures]} {
    puts "floorplan: $label: the check stopped: $::errorInfo"
    exit 1
  }
  foreach failure $failures {
    puts "floorplan: $label: $failure"
  }
  return [llength $failures]
}

if {!$self_test} {
  if {[judge check]} {
    puts "floorplan: FAIL $design"
    exit 1
  }
  puts "floorplan: PASS $design"
  exit 0
}

# Self-test on broken copies of the database in memory
if {[judge clean]} {
  puts "floorplan: FAIL self-test, the clean database does not pass"
  exit 1
}
set macro [lindex [instances_of [expr {$design eq "ste_lane" ? "fakeram_256x64" : "ste_lane"}]] 0]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setPlacementStatus FIRM
if {![judge "rotated macro"]} {
  puts "floorplan: FAIL self-test, a rotated macro passed"
  exit 1
}
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
[$flop findITerm SI] disconnect
if {![judge "broken chain"]} {
  puts "floorplan: FAIL self-test, a broken chain passed"
  exit 1
}
puts "floorplan: PASS self-test, each broken database failed"
exit 0
