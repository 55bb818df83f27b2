# Scan chains

# Stitch each list of flops into one chain, in order, from scan_in to scan_out.
# SDFH has only QN, so every stage of a chain inverts the data.
proc stitch_chains {block chains} {
  set tie_nets {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port_buffer [port_buffer $previous A]
    if {$port_buffer ne "NULL"} {
      set previous [[$port_buffer findITerm Y] getNet]
    }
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
    # A port buffer stays between the chain and the port.
    set port_name "scan_out\[$chain\]"
    set port [$block findBTerm $port_name]
    set port_buffer [port_buffer [$port getNet] Y]
    if {$port_buffer ne "NULL"} {
      set port [$port_buffer findITerm A]
    }
    # A net that placement buffered can keep the port's name after the port
    # leaves it, and the written netlist would then give the port two
    # drivers, so that net is renamed.
    if {[$port getNet] ne $previous} {
      set old [$port getNet]
      lappend tie_nets $old
      $port disconnect
      $port connect $previous
      if {$old ne "NULL" && [$old getName] eq $port_name} {
        $old rename "scan_out_left_$chain"
      }
    }
  }
  remove_dead_ties $block $tie_nets
}

# Find the buffer that a port's net has on its other end
# Returns the buffer whose given pin is the net's only cell pin, or NULL.
proc port_buffer {net pin} {
  if {$net eq "NULL"} {
    return NULL
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne $pin} {
    return NULL
  }
  return $inst
}

# Remove tie cells and nets that drive nothing any more
# The nets are taken in name order. Their handles' text is an address, so an
# order of handles changed the written database from one run to the next.
proc remove_dead_ties {block nets} {
  set named {}
  foreach net $nets {
    if {$net ne "NULL"} {
      dict set named [$net getName] $net
    }
  }
  foreach name [lsort [dict keys $named]] {
    set net [dict get $named $name]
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

# Find the registers behind a clock gate
# Walks from the gate's output through clock buffers, delay buffers,
# inverters and further clock gates, and returns a dict from each register's
# database name to its instance. A register behind any other kind of cell is
# not found.
proc registers_behind {gate} {
  set found {}
  set pending [list [$gate findITerm GCLK]]
  while {[llength $pending]} {
    set output [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [[$output getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master] && $pin eq "CLK"} {
        lappend pending [$inst findITerm GCLK]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [$inst findITerm Y]
      } elseif {$pin eq "CLK"} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return $found
}
