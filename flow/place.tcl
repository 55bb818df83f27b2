# Placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/chains.tcl
read_db $out/4_scan.odb
keep_to_approved_cells
set block [ord::get_db_block]

# Read the constraints
# Any warning while reading them (a name that matches nothing) stops the run.
utl::teeStringBegin
read_sdc constraints/$design.sdc
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages warning]} {
  error "constraints: $warning"
}

# Set wire parasitics
set_wire_parasitics

# Buffer the top's ports
# Each port of the top gets a buffer of its own, so that a port meets no
# logic directly and the long runs from the die edge to the lanes are the
# buffers' to drive. Without them the first sign-off run found 70 ports wired
# straight into logic and scan_out[0] at 513 ps of slew. The buffers go in
# ahead of global placement, which then places each one between its port and
# its loads; put at the pins, a buffer at the west edge drove 150 um of wire
# to the plane distribution and missed setup by 99 ps at global route. The
# clock port keeps its tree.
if {$design eq "ste_top"} {
  buffer_ports -inputs -outputs -buffer_cell [string cat BUFx4_ASAP7_75t_ [lindex $vt_tags 0]]
}

# Buffer the lane's test_mode
# test_mode is the test enable of every clock gate, and it switches in the
# shift mode, so it gets a buffer of its own like any switching port. The
# lane's other inputs meet registers or chains.
if {$design eq "ste_lane"} {
  set port_net [[$block findBTerm test_mode] getNet]
  set master [[ord::get_db] findMaster [string cat BUFx4_ASAP7_75t_ [lindex $vt_tags 0]]]
  set buffer [odb::dbInst_create $block $master test_mode_buffer]
  set buffered [odb::dbNet_create $block test_mode_buffered]
  set loads [$port_net getITerms]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  puts "place: test_mode buffered, [llength $loads] loads behind the buffer"
}

# Plan the top's placement
if {$design eq "ste_top"} {
  source [file dirname [info script]]/place_plan_top.tcl
}

# Place globally
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the chains by location
# Flops are split into four stripes from west to east, and each stripe is
# walked in 5.4 um bands from north to south, alternating direction. A chain
# is reversed where that brings its start nearer its scan_in pin.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set stripe_size [expr {([llength $flops] + 3) / 4}]
set chains {}
for {set stripe 0} {$stripe < 4} {incr stripe} {
  set keyed {}
  foreach flop [lrange $flops [expr {$stripe * $stripe_size}] [expr {($stripe + 1) * $stripe_size - 1}]] {
    lassign $flop x y inst
    set band [expr {-($y / 5400)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $x $y $inst]
  }
  set walk [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set port [[$block findBTerm "scan_in\[$stripe\]"] getBBox]
  set distances {}
  foreach end [list [lindex $walk 0] [lindex $walk end]] {
    lappend distances [expr {abs([lindex $end 2] - [$port xMin]) + abs([lindex $end 3] - [$port yMin])}]
  }
  if {[lindex $distances 1] < [lindex $distances 0]} {
    set walk [lreverse $walk]
  }
  lappend chains [lmap flop $walk { lindex $flop 4 }]
}

# Put each chain's lite_clk registers first
# lite_clk comes from clk through a clock gate, so a bit that passes from a
# clk register into a lite_clk register must outlast the later edge. In the
# shift simulation of the final netlist, which has no delays, the lite_clk
# registers took the new bit there, and chain 2 read 191 mismatches in 380
# bits. With the lite_clk registers ahead of the clk registers in a chain,
# the one crossing goes from the later clock to the earlier, which captures
# first.
if {$design eq "ste_top"} {
  set lite [registers_behind [$block findInst u_lite_gate.u_icg]]
  set ordered {}
  foreach chain $chains {
    set first {}
    set rest {}
    foreach inst $chain {
      if {[dict exists $lite [$inst getName]]} {
        lappend first $inst
      } else {
        lappend rest $inst
      }
    }
    puts "place: chain [llength $ordered] has [llength $first] lite_clk registers first, then [llength $rest]"
    lappend ordered [concat $first $rest]
  }
  set chains $ordered
}
stitch_chains $block $chains
puts "place: [llength $flops] scan flops in four chains"

# Repair slew, capacitance and fanout
# No net keeps more than 64 loads. Without a fanout limit the lane kept a
# select net of 115 loads on one BUFx10, which global route's estimate let
# pass and whose extracted slew was 374.8 ps at SS against 320 (39 pins over
# at sign-off).
estimate_parasitics -placement
set_max_fanout 64 [current_design]
repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing
set reports $out/reports
report_worst_slack -max > $reports/5_place_wns.txt
report_tns > $reports/5_place_tns.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/5_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.txt
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set failing [sta::endpoint_violation_count max]
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" $worst $total $failing]

# Fail on unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $reports/5_place_unconstrained.txt
set file [open $reports/5_place_unconstrained.txt]
set unconstrained [string trim [read $file]]
close $file
if {$unconstrained ne ""} {
  error "unconstrained endpoints, see $reports/5_place_unconstrained.txt"
}

# Report utilization and cells
report_utilization 5_place
report_cell_usage -verbose -file $reports/5_place_cells.txt

write_db $out/5_place.odb
