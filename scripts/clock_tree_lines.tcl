# Clock tree segments for the layout picture
#
# Walks the tree from the clk port through buffers, inverters and clock
# gates, and writes one line for each driver-to-load connection:
#   line LEVEL X0 Y0 X1 Y1 KIND
# where LEVEL counts cells from the port and KIND is the load's: buffer,
# gate, macro (a lane or an SRAM) or register. Environment: ODB, LINES.

read_db $::env(ODB)
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL"} {
  error "clock_tree_lines: no clk port"
}
set file [open $::env(LINES) w]
set box [[lindex [$port getBPins] 0] getBBox]
set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
set pending [list [list [$port getNet] $start 0]]
set counts {buffer 0 gate 0 macro 0 register 0}
while {[llength $pending]} {
  lassign [lindex $pending 0] net from level
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [$inst getLocation] x y
    }
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^(BUF|HB|INV)} $name]} {
      set kind buffer
      lappend pending [list [[$inst findITerm Y] getNet] [list $x $y] [expr {$level + 1}]]
    } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set kind gate
      lappend pending [list [[$inst findITerm GCLK] getNet] [list $x $y] [expr {$level + 1}]]
    } else {
      set kind register
    }
    dict incr counts $kind
    puts $file "line $level [lindex $from 0] [lindex $from 1] $x $y $kind"
  }
}
close $file
puts "clock_tree_lines: [join [lmap {kind count} $counts { string cat $count " " $kind }] {, }] loads"
