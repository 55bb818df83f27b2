# Scan chains

# Stitch the flops into chains in the order given, split evenly.
# SDFH has only QN, so every stage of a chain inverts the data.
proc stitch_chains {block flops count} {
  set tie_nets {}
  set size [expr {([llength $flops] + $count - 1) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL" && [$si getNet] ne $previous} {
        lappend tie_nets [$si getNet]
        $si disconnect
      }
      $si connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      }
      set previous [$qn getNet]
    }

    # Drive scan_out from the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {[$port getNet] ne $previous} {
      lappend tie_nets [$port getNet]
      $port disconnect
      $port connect $previous
    }
  }
  remove_dead_ties $block [lsort -unique $tie_nets]
}

# Remove tie cells and nets that drive nothing any more
proc remove_dead_ties {block nets} {
  foreach net $nets {
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}
