# Flat design of the top and its lanes

# Read the cells of a corner
# SRAM macros have a typical view only, which serves every corner.
proc read_corner_cells {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Link the top with its lanes as netlists and return the lane instances
proc link_flat {lane_netlist top_netlist} {
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design ste_top
  return [lsort [lmap cell [get_cells -filter "ref_name == ste_lane" *] { get_full_name $cell }]]
}

# Read parasitics, one lane file for every copy
proc read_flat_parasitics {prefix lanes} {
  if {$::env(TOP_SPEF) eq "none"} {
    puts "$prefix: no parasitics read, wires have no load"
    return
  }
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
  puts "$prefix: read $::env(TOP_SPEF) and $::env(LANE_SPEF) for each lane"
}

# Open the flat design of one corner and return the lane instances
# The corner's cells, the top linked with its lanes from TOP_NETLIST and
# LANE_NETLIST, and the parasitics. Anything but four lanes stops the
# session with a FAIL line under the prefix.
proc open_flat_design {prefix corner} {
  read_corner_cells $corner
  set lanes [link_flat $::env(LANE_NETLIST) $::env(TOP_NETLIST)]
  if {[llength $lanes] != 4} {
    puts "$prefix: FAIL found [llength $lanes] lane instances, not 4"
    exit 1
  }
  read_flat_parasitics $prefix $lanes
  return $lanes
}

# Walk the clock network from the clk port
# The walk follows every net through buffers, inverters and the CLK pin of
# clock gates, and crosses into the lanes without counting a stage there.
# It returns a dictionary with the clock cells (name to stage and master)
# and the nets (name to the number of clock cells ahead of the net).
proc walk_clock_network {} {
  set cells {}
  set nets {}
  set frontier [list [list [get_nets clk] 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net depth
    set frontier [lrange $frontier 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $nets $net_name]} continue
    dict set nets $net_name $depth
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      if {[get_property $pin is_hierarchical]} {
        foreach inner [get_nets -quiet [get_full_name $pin]] {
          lappend frontier [list $inner $depth]
        }
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $cells $name]} continue
      set ref [get_property $cell ref_name]
      if {![regexp {^(BUF|INV|ICG|HB)} $ref]} continue
      if {[string match ICG* $ref] && [get_property $pin lib_pin_name] ne "CLK"} continue
      dict set cells $name [list $depth $ref]
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        lappend frontier [list [get_nets -of_objects $out] [expr {$depth + 1}]]
      }
    }
  }
  return [dict create cells $cells nets $nets]
}

# Flavour tag of a cell master, or nothing for a master without one
proc cell_flavour {ref} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> tag]} {
    return $tag
  }
  return ""
}

# Standard cells of the top and of each lane, as level and cells pairs
proc cells_by_level {lanes} {
  set levels [list ste_top [get_cells -filter "ref_name != ste_lane && is_memory == 0" *]]
  foreach lane $lanes {
    lappend levels $lane [get_cells -filter "is_memory == 0" $lane/*]
  }
  return $levels
}
