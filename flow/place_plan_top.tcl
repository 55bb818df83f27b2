# Top placement plan

# Keep cells out of the rows under the line buffers
# The rows just below an SRAM's south edge take the clock tree's root and
# large buffers if nothing stops them, and there the rails have the fewest
# straps: sign-off read its worst drop at clkbuf_0_clk in that row. Hard
# blockages fill three rows below each line buffer's halo, between the tap
# cells, which must stay in their rows.
set row_height 270
set halo_y 540
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![string match fakeram7* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] - 1080}]
  set right [expr {[$box xMax] + 1080}]
  set top [expr {[$box yMin] - $halo_y}]
  for {set row 1} {$row <= 3} {incr row} {
    set row_top [expr {$top - ($row - 1) * $row_height}]
    set row_bottom [expr {$row_top - $row_height}]
    set edges {}
    foreach tap $taps {
      if {[$tap yMin] >= $row_top || [$tap yMax] <= $row_bottom} continue
      if {[$tap xMax] <= $left || [$tap xMin] >= $right} continue
      lappend edges [list [$tap xMin] [$tap xMax]]
    }
    set x $left
    foreach edge [lsort -integer -index 0 $edges] {
      lassign $edge tap_left tap_right
      if {$tap_left > $x} {
        odb::dbBlockage_create $block $x $row_bottom $tap_left $row_top
      }
      set x [expr {max($x, $tap_right)}]
    }
    if {$x < $right} {
      odb::dbBlockage_create $block $x $row_bottom $right $row_top
    }
  }
  puts [format "place_plan: no cells from %.2f to %.2f um below %s but its taps" \
    [expr {($top - 3 * $row_height) / 1000.0}] [expr {$top / 1000.0}] [$inst getName]]
}

# Find the lane each register serves
# A register serves a lane when its output reaches only that lane's inputs,
# or its input comes only from that lane's outputs, through buffers and
# inverters alone.
proc lanes_driven {net depth} {
  set lanes {}
  if {$net eq "NULL" || $depth > 8} {
    return $lanes
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match u_lane? [$inst getName]]} {
      lappend lanes [$inst getName]
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend lanes {*}[lanes_driven [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } else {
      lappend lanes other
    }
  }
  return [lsort -unique $lanes]
}

proc lane_driving {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return other
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match u_lane? [$inst getName]]} {
      return [$inst getName]
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [lane_driving [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    }
  }
  return other
}

set served {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set lanes {}
  foreach name {QN Q} {
    set output [$inst findITerm $name]
    if {$output ne "NULL"} {
      lappend lanes {*}[lanes_driven [$output getNet] 0]
    }
  }
  set lanes [lsort -unique $lanes]
  if {[llength $lanes] == 1 && $lanes ne "other"} {
    dict lappend served $lanes $inst
    continue
  }
  set source [lane_driving [[$inst findITerm D] getNet] 0]
  if {$source ne "other"} {
    dict lappend served $source $inst
  }
}

# Fence each lane's registers above its north pins
# The band is 12 um high over the lane's width. Registers that feed all four
# lanes stay free.
set band 12000
foreach index {0 1 2 3} {
  set lane [$block findInst u_lane$index]
  if {![dict exists $served u_lane$index]} {
    error "no register found that serves u_lane$index"
  }
  set box [$lane getBBox]
  set bottom [expr {[$box yMax] + 2 * $row_height}]
  set region [odb::dbRegion_create $block lane${index}_ports]
  odb::dbBox_create $region [expr {[$box xMin] + 1000}] $bottom [expr {[$box xMax] - 1000}] [expr {$bottom + $band}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region lane${index}_ports]
  foreach inst [dict get $served u_lane$index] {
    $group addInst $inst
  }
  puts [format "place_plan: %d registers of u_lane%d fenced from %.2f to %.2f um" \
    [llength [dict get $served u_lane$index]] $index [expr {$bottom / 1000.0}] [expr {($bottom + $band) / 1000.0}]]
}
