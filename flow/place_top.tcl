# Top placement additions

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/chains.tcl
read_db $out/5_place.odb
set block [ord::get_db_block]

# Copy clock gates for far registers
# Synthesis gives each enable one clock gate, however far apart its
# registers are placed. At the top one gate's 67 registers spread from x = 5
# to 152 um, and the tree builder hung three of the plane distribution's
# input hold registers, 73 um from the gate, on a leaf buffer 97 um away.
# Repeaters on that wire put their clock 99.6 ps after the mean of the port
# registers at SS in sign-off, against 55.6 ps (port skew). Here every
# register that stands more than FAR um from the middle of its gate's
# registers moves to a copy of the gate among the far registers near it; the
# copy has the same clock, enable and test enable, so each register sees
# the same gated clock as before.
set far 50000
set group_size 50000

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
set moved 0
foreach gate $gates {
  # The lanes' and the register interface's gates are placed by the tree
  # step; only gates whose loads are registers are copied.
  set name [$gate getName]
  if {[string match u_lane_gate* $name] || $name eq "u_lite_gate.u_icg"} continue
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} continue
  set middle_x [median [lmap pin $sinks { lindex [$pin getAvgXY] 1 }]]
  set middle_y [median [lmap pin $sinks { lindex [$pin getAvgXY] 2 }]]
  set groups {}
  foreach pin $sinks {
    lassign [$pin getAvgXY] ok x y
    if {abs($x - $middle_x) + abs($y - $middle_y) <= $far} continue
    dict lappend groups [list [expr {$x / $group_size}] [expr {$y / $group_size}]] $pin
  }
  set index 0
  dict for {key pins} $groups {
    set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
    set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_copy$index]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach term {CLK ENA SE} {
      set net [[$gate findITerm $term] getNet]
      if {$net eq "NULL"} {
        error "clock gate $name has no net on $term"
      }
      [$copy findITerm $term] connect $net
    }
    set output [odb::dbNet_create $block ${name}_copy${index}_gclk]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
    puts [format "gate_clones: %s copy %d at (%.1f, %.1f) um takes %d registers: %s" $name $index \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $pins] \
      [join [lmap pin $pins { [$pin getInst] getName }] " "]]
    incr index
    incr copies
    incr moved [llength $pins]
  }
}
puts "gate_clones: $copies copies of [llength $gates] clock gates, $moved registers moved to them"

# Move the top's scan inputs beside its scan outputs
# Pin placement put scan_in[3:0] at the south end of the east edge, some
# 200 um from the nearest of the top's registers, while every other test
# pin stands about 118 um up, level with the top of the lane row. Each of
# them moves just above that group, and its port buffer moves with it.
set test_top 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(test_mode|scan_en|scan_in|scan_out)} [$bterm getName]]} continue
  if {[regexp {^scan_in\[[0-3]\]$} [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set test_top [expr {max($test_top, [$box yMin])}]
}
set pin_pitch 96
for {set chain 0} {$chain < 4} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {($test_top + ($chain + 1) * $pin_pitch + $height / 2) / 1000.0}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M4 -location [list $x $y] -pin_size [list [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
  set buffer [port_buffer [$bterm getNet] A]
  if {$buffer ne "NULL"} {
    $buffer setLocation [expr {round($x * 1000) - 3000}] [expr {round($y * 1000)}]
  }
  puts [format "place_top: scan_in\[%d\] moved to (%.3f, %.3f) um" $chain $x $y]
}

# Start each chain next to its scan input
# Chains are stitched by location, and the top's chain 1 began about 430 um
# from scan_in[1]. Sign-off times scan_in to the first SI pin against the
# port budget in func mode, and that path missed setup by 154.3 ps at SS.
# The register of the chain nearest the port, of the same clock as the
# first one so that the lite_clk registers stay first, moves to the head.
# The long run then lies between two registers, with a whole cycle. The
# buffers of the old runs go, and repair buffers the new ones.
proc si_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$current eq "NULL"} continue
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend loads $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

proc chain_members {start} {
  set members {}
  set net $start
  while {1} {
    set loads [si_loads $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} {
      error "chain: net [$net getName] reaches [llength $loads] SI pins"
    }
    set flop [[lindex $loads 0] getInst]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  return $members
}

proc remove_dead_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend nets $input
    incr removed
  }
  return $removed
}

set lite [registers_behind [$block findInst u_lite_gate.u_icg]]
for {set chain 0} {$chain < 4} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set start [$port getNet]
  set port_buffer [port_buffer $start A]
  if {$port_buffer ne "NULL"} {
    set start [[$port_buffer findITerm Y] getNet]
  }
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set members [chain_members $start]
  set count [llength $members]
  if {$count < 3} {
    error "chain $chain: $count registers traced from scan_in\[$chain\]"
  }

  # Pick the head
  set first [lindex $members 0]
  set first_lite [dict exists $lite [$first getName]]
  set best 0
  set best_distance ""
  for {set index 0} {$index < $count - 1} {incr index} {
    set flop [lindex $members $index]
    if {[dict exists $lite [$flop getName]] != $first_lite} continue
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lassign [$first getLocation] x y
  set first_distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  set head [lindex $members $best]

  # Unhook the head, the old first register and the head's next one
  set unhook [list $first]
  if {$best > 0} {
    set before [lindex $members [expr {$best - 1}]]
    set after [lindex $members [expr {$best + 1}]]
    lappend unhook $head $after
  }
  set old_nets {}
  foreach flop $unhook {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set removed [remove_dead_buffers $old_nets]

  # Hook the head in
  [$head findITerm SI] connect $start
  if {$best > 0} {
    [$first findITerm SI] connect [[$head findITerm QN] getNet]
    [$after findITerm SI] connect [[$before findITerm QN] getNet]
  }

  # Check the chain again
  set again [chain_members $start]
  if {[llength $again] != $count || [lindex $again 0] ne $head || [lsort $again] ne [lsort $members]} {
    error "chain $chain: [llength $again] registers after the move, not the same $count"
  }
  puts [format "place_top: chain %d starts at %s, %.1f um from its port (the old first register %.1f um), %d buffers removed" \
    $chain [$head getName] [expr {$best_distance / 1000.0}] [expr {$first_distance / 1000.0}] $removed]
}

# Drop the lane port fences
# Global placement has put each lane's port registers above its pins, and
# later legalization moves them little. Kept, the fences stopped the tree
# stage's legalization on two hold buffers (DPL-0036).
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "place_top: lane port fences dropped after global placement"

# Buffer the new runs and legalize
# The copies' supplies are connected too.
source [file dirname [info script]]/corners.tcl
keep_to_approved_cells
read_sdc constraints/$design.sdc
set_wire_parasitics
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
write_db $out/5_place.odb
