# Bump feed points of the top's supply for the sign-off's drop analysis
#
# The chip feeds the top's M9 straps through 16 um bumps on a 50 um pitch for
# each rail. VDD bumps stand on every other VDD strap, in rows 50 um apart
# centred on the die; VSS bumps stand on the VSS straps between them, in rows
# 25 um off the VDD rows. Each bump feeds its strap at points 2 um apart
# along the 16 um under its pad. ODB names the top's database with the grid,
# and OUT the file that gets the [power] lines for signoff/ste_top.toml.

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_h [expr {[$die yMax] / 1000.0}]

# The M9 straps of a net, as centre x and y span, sorted by x
proc straps {name} {
  set found {}
  foreach wire [[$::block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
        [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  return [lsort -real -index 0 $found]
}

set pitch 50.0
set pad 16.0
set rows [expr {int(floor(($die_h - $pad) / $pitch)) + 1}]
set first_row [expr {($die_h - ($rows - 1) * $pitch) / 2}]
set lines {}
foreach net {VDD VSS} parity {0 1} row_shift {0.0 25.0} {
  set points {}
  set index 0
  foreach strap [straps $net] {
    lassign $strap x y0 y1
    if {$index % 2 == $parity} {
      for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$first_row + $row_shift + $row * $pitch}]
        if {$y - $pad / 2 < $y0 || $y + $pad / 2 > $y1} continue
        for {set step -8.0} {$step <= 8.0} {set step [expr {$step + 2.0}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
        }
      }
    }
    incr index
  }
  if {![llength $points]} {
    error "no bump lands on a $net strap"
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts "bump_sources: $net [expr {[llength $points] / 9}] bumps, [llength $points] points"
}
set channel [open $::env(OUT) w]
puts $channel "# Written by scripts/bump_sources.tcl from the top's power grid; do not edit."
puts $channel "\[power\]"
foreach line $lines {
  puts $channel $line
}
close $channel
