# Port timing of a level for its Liberty view, at one output load
#
# Usage: DESIGN=ste_top ODB=... SPEF=... CORNER=SS LOAD=4 CHECKS=1 OUT=ports.tcl
#   WORK_DIR=... [LANE_EARLY=ste_lane_ss_early.lib] openroad -exit scripts/handoff_ports.tcl
#
# write_timing_model sets the derates aside, and an integrator applies them
# to the view's arcs, but cannot reach inside its setup and hold checks,
# which the lanes' own views already give with their derates. Its clocked
# output arcs also fell short of the real arrival: on the views of the clean
# rebuild at 99f05fe, m_plane_tdata[42] came out 8.2 ps early at FF (561.4
# ps at hold, 569.6 ps flat), where the last 36 ps of wire from its output
# buffer to the pin at the west edge run with a 117 ps edge. The lanes'
# views, which the top's is written from, have the same clocked arcs, and
# the top's scan_out[4] to scan_out[19], which leave the lanes' chains, came
# out 5 to 17 ps off flat timing through them. So the ports are measured
# here, at the lane for its outputs and at the top for its inputs and
# outputs, and scripts/handoff_liberty.tcl writes the figures into the
# views.
#
# Each session takes one output load, set before any timing: once the
# timer has reduced a port net's parasitics, a later set_load left that
# port's arrival unchanged (m_plane_tdata[42] read 586.7 ps at FF at every
# load from 0 to 20 fF after a first one of 4 fF, and 636.3 ps at 2.88 fF
# after a first one of 23.04 fF).

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/handoff_constraints.tcl
read_db $::env(ODB)
set output_load $::env(LOAD)

# Read the constraints, without a driving cell, and the parasitics
# The lane's constraints leave the driver out for views; the top's are
# copied without it.
set ::clock_tree_built 1
if {$design eq "ste_lane"} {
  set ::ste_views 1
  read_sdc constraints/ste_lane.sdc
} else {
  read_sdc [write_view_constraints $::env(WORK_DIR)/ste_top_ports_[string tolower $corner]_$output_load.sdc]
}
set_wire_parasitics
read_spef $::env(SPEF)

# The lanes' early view serves the earliest arrivals at the top
if {[info exists ::env(LANE_EARLY)] && $::env(LANE_EARLY) ne ""} {
  read_liberty -min $::env(LANE_EARLY)
  puts "handoff: $::env(LANE_EARLY) read for the earliest arrivals"
}
set_load $output_load [all_outputs]
set data_inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input" *] [get_ports clk]]
set file [open $::env(OUT).new w]
puts $file "# Port timing at $corner with $output_load fF on every output, written by scripts/handoff_ports.tcl"

# Input checks, with the derates
# As the lanes' views measure theirs: the data's arrival at the register
# less its clock latency plus its setup time (for hold, the latency less the
# arrival plus the hold time), the input's edge as the constraints give it,
# and the clock's uncertainty left to the integrator. The check is the
# largest over the input's 200 worst endpoints, registers and the lanes' and
# SRAMs' pins; paths to output ports have arcs of their own in the model
# (test_mode reached scan_out[6] through an AND gate).
set checks 0
if {$::env(CHECKS)} {
  set_input_delay 0 -clock clk $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {side kind} {max setup min hold} {
        set worst ""
        foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 200 -endpoint_path_count 1] {
          if {[string first / [get_full_name [$path_end pin]]] < 0} continue
          set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
          set latency [sta::time_sta_ui [$path_end target_clk_delay]]
          set check [sta::time_sta_ui [$path_end margin]]
          if {$kind eq "setup"} {
            set value [expr {$arrival - $latency + $check}]
          } else {
            set value [expr {$latency - $arrival + $check}]
          }
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst eq ""} continue
        puts $file [list dict set ports [list check $name $kind $rf] [format %.5f $worst]]
        incr checks
      }
    }
  }
}

# Combinational arcs, without derates
# The latest and earliest arrival at each output from each input that
# reaches it, with an ideal edge at the input. A path's pins run from its
# end back to its start.
unset_timing_derate
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set arcs 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach side {max min} {
      set seen {}
      foreach path_end [find_timing_paths -from $data_inputs -${rf}_to $port -path_delay $side \
                          -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set start [get_full_name [lindex [[$path_end path] pins] end]]
        if {[dict exists $seen $start]} continue
        dict set seen $start 1
        puts $file [list dict set ports [list comb $start $name $rf $side $output_load] \
          [format "%.5f %.5f" [sta::time_sta_ui [$path_end data_arrival_time]] [get_property $port slew_${side}_$rf]]]
        incr arcs
      }
    }
  }
}

# Clocked output arcs, without derates
# The latest and earliest arrival at each output from a register, and the
# edge at the pin, with an ideal clock edge at clk.
set_false_path -from $data_inputs
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach side {max min} {
      set path_end [lindex [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1] 0]
      if {$path_end eq ""} continue
      puts $file [list dict set ports [list arc $name $rf $side $output_load] \
        [format "%.5f %.5f" [sta::time_sta_ui [$path_end data_arrival_time]] [get_property $port slew_${side}_$rf]]]
      incr arcs
    }
  }
}
close $file
if {!$arcs || ($::env(CHECKS) && !$checks)} {
  error "handoff: $checks input checks and $arcs output arcs measured at $corner with $output_load fF"
}
file rename -force $::env(OUT).new $::env(OUT)
puts "handoff: $checks input checks and $arcs output arcs measured at $corner with $output_load fF, written to $::env(OUT)"
