# Clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_db $out/5_place.odb
set block [ord::get_db_block]

# Load both corners
define_slow_and_fast_scenes
keep_to_approved_cells

# Read the constraints and wire parasitics
read_sdc constraints/$design.sdc
set_wire_parasitics
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro branch of their own, far from
# the flops' arrival. They are hung back on the register tree below.
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend srams $inst
  $pin disconnect
}
set sram_names [lmap inst $srams { $inst getName }]
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# Take the lane clock gates off the tree
# Each lane's registers sit the lane's own insertion delay behind its gate, so
# the gates get a balanced trunk of their own from the clock port and the
# top's tree is delayed to meet the lanes' registers.
set lane_gates {}
if {$design eq "ste_top"} {
  foreach index {0 1 2 3} {
    set gate [$block findInst u_lane_gate$index.u_icg]
    [$gate findITerm CLK] disconnect
    lappend lane_gates $gate
  }
}

# Build the tree
# The tree's nets get no non-default rule. By default each gated branch's
# root net gets double spacing, and on the lane one such root (a BUFx12f
# with four loads) ran on M2 through the datapath column between the two
# fakeram_256x128, where the router left 17 of its 20 violations, 2 of them
# shorts, all on or beside that net or its neighbours. The trees' nets are
# at most some 100 um long at either level.
set clock_buffers [lmap size {4 8 12f} { string cat BUFx$size _ASAP7_75t_ [lindex $vt_tags 0] }]
set tree_options {}
if {$design eq "ste_top"} {
  source [file dirname [info script]]/clock_plan_top.tcl
}
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none {*}$tree_options

# Feed the lane gates and delay the top's tree
if {$design eq "ste_top"} {
  source [file dirname [info script]]/lane_clock.tcl
}

# Find the ungated tree nets by level above the flops
# Level 1 nets feed the buffers that drive flops, and each further level
# feeds the one below. Only nets reached from the clock port through buffers
# alone count, so no SRAM ends up behind a clock gate.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set level_nets {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  foreach iterm [$output getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      if {[llength [$input getBTerms]] == 0 && [ungated $input]} {
        dict set level_nets 1 [$input getName] $input
      }
      break
    }
  }
}
if {![dict exists $level_nets 1]} {
  error "no net of the register tree to hang the SRAM clock pins on"
}
for {set level 2} {$level <= 3} {incr level} {
  dict for {name net} [dict get $level_nets [expr {$level - 1}]] {
    set input [[[[driver_of $net] getInst] findITerm A] getNet]
    if {[llength [$input getBTerms]] == 0} {
      dict set level_nets $level [$input getName] $input
    }
  }
  if {![dict exists $level_nets $level]} break
}
dict for {level nets} $level_nets {
  puts "cts: [dict size $nets] ungated tree nets at level $level"
}

# Measure clock arrivals at the slow corner
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
estimate_parasitics -placement

proc clock_arrival {pins} {
  set path [lindex [find_timing_paths -path_delay min -scenes ss -to $pins -group_path_count 1] 0]
  return [sta::time_sta_ui [$path target_clk_delay]]
}

set flop_arrivals {}
foreach path [find_timing_paths -path_delay min -scenes ss -to [all_registers -data_pins] \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend flop_arrivals [sta::time_sta_ui [$path target_clk_delay]]
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]

# Hang each SRAM on the register tree about 40 ps early
# Each SRAM takes the nearest net of the lowest level that puts its clock at
# least 30 ps ahead of the mean flop arrival, which gives the SRAM inputs
# their 50 ps hold with few buffers and the read path the same lead.
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  dict for {level nets} $level_nets {
    set best ""
    dict for {name net} $nets {
      lassign [[[driver_of $net] getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $pin connect $best
    set lead [expr {$flop_mean - [clock_arrival [get_pins [$inst getName]/addr_in*]]}]
    puts [format "cts: %s clock on %s (level %d, %.1f um away), %.1f ps ahead of the flops" \
      [$inst getName] [$best getName] $level [expr {$best_distance / 1000.0}] $lead]
    if {$lead >= 30.0} break
    $pin disconnect
  }
  if {[$pin getNet] eq "NULL"} {
    $pin connect $best
  }
}

# Legalize the tree buffers
# The port budgets follow the tree, so the constraints were read again above.
detailed_placement
estimate_parasitics -placement

# Report the tree before repair
set reports $out/reports
report_clock_skew -setup > $reports/6_cts_skew.txt
report_clock_skew -hold >> $reports/6_cts_skew.txt
report_clock_latency -scenes ss > $reports/6_cts_latency_ss.txt
report_clock_latency -scenes ff > $reports/6_cts_latency_ff.txt

# Compare SRAM and flop clock arrivals
proc report_sram_arrivals {stage} {
  foreach scene {ss ff} {
    set total 0.0
    set count 0
    set srams {}
    foreach path [find_timing_paths -path_delay min -scenes $scene -to [all_registers -data_pins] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set inst [file dirname [get_full_name [$path pin]]]
      set arrival [sta::time_sta_ui [$path target_clk_delay]]
      if {$inst in $::sram_names} {
        dict set srams $inst $arrival
      } else {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    set mean [expr {$total / max($count, 1)}]
    puts [format "%s: %s mean register clock arrival %.1f ps" $stage $scene $mean]
    dict for {inst arrival} $srams {
      puts [format "%s: %s %s clock %.1f ps, %.1f ps before the flops" $stage $scene $inst $arrival [expr {$mean - $arrival}]]
    }
  }
}
report_sram_arrivals cts

# Report slack at both corners
report_slack cts

# Repair setup, then hold at both corners
# The margin covers the few ps that flat timing reads worse inside a lane.
set before [llength [$block getInsts]]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: [expr {[llength [$block getInsts]] - $before}] cells added by repair"

# Report timing
report_slack cts_repaired
report_sram_arrivals cts_repaired
report_tns > $reports/6_cts_tns.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/6_cts_paths_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/6_cts_paths_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.txt

# Report utilization and cells
report_utilization 6_cts
report_cell_usage -verbose -file $reports/6_cts_cells.txt

write_db $out/6_cts.odb
