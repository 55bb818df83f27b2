# Scan chains in the order of the clock tree's leaves (lane)
#
# Sourced by cts.tcl once the tree is built, ahead of the repairs. Placement
# stitches each chain by location, before any tree exists, so neighbouring
# flops of a chain often hang on different leaf buffers. Each shift path runs
# from one flop's QN straight into the next flop's SI, and at FF its
# clock-to-output of about 25 ps less the hold uncertainty and the repair's
# margin leaves almost no room for skew: in the lane of the clean rebuild at
# 68c3682, 3,632 of the 4,781 hold buffers stood on such paths, and 3,452
# of the 4,625 shift paths joined flops of different leaves. Here each chain
# keeps its flops and its first and last flop, and takes the rest again leaf
# by leaf: the flops of one leaf buffer in a row, nearest first, then the
# leaf with the flop nearest to the last one taken.

source [file dirname [info script]]/chains.tcl

# The instance that drives a pin's net
proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The flops of one chain in their order, from its scan input
# From each net the walk looks for the next flop's SI pin among the net's
# loads and behind repair buffers.
proc chain_flops {block index} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {$net ne "NULL"} {
    set next ""
    set pending [list $net]
    set seen {}
    while {[llength $pending] && $next eq ""} {
      set item [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$item getName]]} continue
      dict set seen [$item getName] 1
      foreach iterm [$item getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB)} $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} break
    lappend flops $next
    if {[llength $flops] > 100000} {
      error "scan_reorder: chain $index does not end"
    }
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc flop_xy {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A chain's flops again, leaf by leaf
# The first and the last flop keep their places, next to the chain's ports.
proc order_by_leaf {flops} {
  set last [lindex $flops end]
  set groups {}
  foreach inst [lrange $flops 0 end-1] {
    set leaf [net_driver [[$inst findITerm CLK] getNet]]
    set key [expr {$leaf eq "NULL" ? "none" : [$leaf getName]}]
    dict lappend groups $key $inst
  }
  set first [lindex $flops 0]
  set order {}
  set here [flop_xy $first]
  set key_now ""
  dict for {key members} $groups {
    if {$first in $members} {
      set key_now $key
    }
  }
  while {[dict size $groups]} {
    # The flops of this leaf, nearest first
    set members [dict get $groups $key_now]
    dict unset groups $key_now
    while {[llength $members]} {
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $members]} {incr index} {
        set inst [lindex $members $index]
        if {$inst eq $first && ![llength $order]} {
          set best $index
          break
        }
        set d [distance $here [flop_xy $inst]]
        if {$best_distance eq "" || $d < $best_distance} {
          set best $index
          set best_distance $d
        }
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $inst
      set here [flop_xy $inst]
    }
    # The leaf with the flop nearest to the last one taken
    set key_now ""
    set best_distance ""
    foreach key [lsort [dict keys $groups]] {
      foreach inst [dict get $groups $key] {
        set d [distance $here [flop_xy $inst]]
        if {$best_distance eq "" || $d < $best_distance} {
          set key_now $key
          set best_distance $d
        }
      }
    }
  }
  lappend order $last
  return $order
}

# Count the shift paths whose two flops hang on different leaves
proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[net_driver [[$inst findITerm CLK] getNet]] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

set chains {}
set length 0
for {set index 0} {$index < 4} {incr index} {
  set flops [chain_flops $block $index]
  if {[llength $flops] < 2} {
    error "scan_reorder: chain $index has [llength $flops] flops"
  }
  set ordered [order_by_leaf $flops]
  if {[llength $ordered] != [llength $flops] || [lsort $ordered] ne [lsort $flops]} {
    error "scan_reorder: chain $index lost or gained flops"
  }
  puts [format "scan_reorder: chain %d, %d flops, leaf changes %d before and %d after" \
    $index [llength $flops] [leaf_changes $flops] [leaf_changes $ordered]]
  lappend chains $ordered
  incr length [llength $flops]
}
stitch_chains $block $chains

# Remove the repair buffers that the old order's nets leave without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      incr loads [llength [$output getBTerms]]
    }
    if {$loads} continue
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
    incr removed
    set again 1
  }
}
puts "scan_reorder: $length flops in four chains stitched again by clock leaf, $removed buffers left without loads removed"
