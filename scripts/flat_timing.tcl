# Flat timing of the top and its lanes

set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
sta::set_thread_count $::env(THREADS)
puts "flat_timing: corner $corner, $top_netlist and $lane_netlist"
source [file dirname [info script]]/flat_design.tcl

# Link the lanes as netlists, with their parasitics
set lanes [open_flat_design flat_timing $corner]
puts "flat_timing: linked, lanes $lanes"

# Read the constraints of the functional mode
set ::clock_tree_built $::env(TREE_BUILT)
source constraints/ste_top.sdc
puts "flat_timing: constraints read, mode $mode, clock tree built $::clock_tree_built"

# Tighten the clock for the failing run
# Redefining the clock keeps its uncertainty and the port delays.
if {$::env(PERIOD_PS) ne ""} {
  create_clock -name clk -period $::env(PERIOD_PS) [get_ports clk]
  puts "flat_timing: clk redefined at $::env(PERIOD_PS) ps"
}

# Check the constraints
puts "flat_timing: [sta::endpoint_count] endpoints"
check_setup -verbose

# Report the worst paths
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

# List the failing endpoints, at most 40 a side, each with its start
foreach side {max min} {
  set listed 0
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 40 -endpoint_path_count 1] {
    set path [$path_end path]
    set start [get_full_name [[[$path_end path] start_path] pin]]
    puts [format "flat_timing: failing %s %.1f ps %s to %s" [dict get {max setup min hold} $side] \
      [sta::time_sta_ui [$path_end slack]] $start [get_full_name [$path_end pin]]]
    incr listed
  }
}

# Latest arrival of a clk rise at a pin, less the edge time, in ps
proc clock_latency {pin} {
  set latency ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock (prop|ideal)\)} [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock clk] time rise]}]]
    if {$latency eq "" || $time > $latency} {
      set latency $time
    }
  }
  $paths finish
  return $latency
}

proc span {values} {
  if {![llength $values]} {
    return "none"
  }
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Report clock skew and latency at each lane's ports
set skew_rows {}
foreach lane $lanes {
  # Clock at the cells on the lane's clock pin
  set clock_arrivals {}
  foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set latency [clock_latency $pin]
    if {$latency ne ""} {
      lappend clock_arrivals $latency
    }
  }

  # Paths through the lane's data ports, both ways
  set inside {}
  set outside {}
  set skews {}
  set setup_worst ""
  set hold_worst ""
  set ports [get_pins -filter "direction != internal" $lane/*]
  set data_ports {}
  foreach port $ports {
    if {![regexp {/(clk|test_mode|scan_en|scan_in|scan_out)(\[|$)} [get_full_name $port]]} {
      lappend data_ports $port
    }
  }
  foreach side {max min} {
    foreach path_end [find_timing_paths -through $data_ports -path_delay $side -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start_pin [[[$path_end path] start_path] pin]
      set end_pin [$path_end pin]
      set launch [sta::time_sta_ui [$path_end source_clk_latency]]
      set capture [sta::time_sta_ui [$path_end target_clk_delay]]
      set start_in [string match $lane/* [get_full_name $start_pin]]
      set end_in [string match $lane/* [get_full_name $end_pin]]
      if {$side eq "max"} {
        lappend [expr {$start_in ? "inside" : "outside"}] $launch
        lappend [expr {$end_in ? "inside" : "outside"}] $capture
        lappend skews [expr {$capture - $launch}]
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$side eq "max" && ($setup_worst eq "" || $slack < $setup_worst)} {
        set setup_worst $slack
      }
      if {$side eq "min" && ($hold_worst eq "" || $slack < $hold_worst)} {
        set hold_worst $slack
      }
    }
  }
  puts [format "flat_timing: %s clk pin latency %s ps, port registers inside %s ps, outside %s ps, skew %s ps, setup %.1f ps, hold %.1f ps" \
    $lane [span $clock_arrivals] [span $inside] [span $outside] [span $skews] $setup_worst $hold_worst]
  # The worst setup path through the lane's data ports, in full
  puts "flat_timing: worst setup path through the data ports of $lane"
  report_checks -through $data_ports -path_delay max -format full_clock_expanded -digits 1
}

# Judge the slack
# Setup is judged at the slow corner only, hold at every corner.
set failed 0
set verdict_text ""
if {$corner eq "SS"} {
  append verdict_text [format "setup WNS %.1f ps TNS %.1f ps (%d endpoints), " $setup_wns $setup_tns $setup_failing]
  if {$setup_wns < 0} {
    set failed 1
  }
}
append verdict_text [format "hold worst %.1f ps (%d endpoints)" $hold_wns $hold_failing]
if {$hold_wns < 0} {
  set failed 1
}
set parasitics [expr {$::env(TOP_SPEF) eq "none" ? "no parasitics" : "SPEF"}]
puts "flat_timing: [expr {$failed ? "FAIL" : "PASS"}] $corner $verdict_text, $parasitics"
exit $failed
