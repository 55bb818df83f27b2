# Flow and sign-off slack on chosen paths

set way $::env(WAY)
set odb $::env(ODB)
set spef $::env(SPEF)
set result $::env(OUT)
set listed $::env(PATHS)
set worst $::env(WORST)
set_thread_count $::env(THREADS)
puts "flow_vs_signoff: $way session on $odb with $spef"

# Check the inputs
set views $::env(LANE_DIR)/views
set inputs [list $odb $spef $views/ste_lane_ss.lib $views/ste_lane_ff.lib $views/ste_lane.lef constraints/ste_top.sdc]
if {$listed ne ""} {
  lappend inputs $listed
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "flow_vs_signoff: FAIL missing input $file"
    exit 1
  }
}

if {$way eq "flow"} {
  # Load the top as the ECO stage does
  # The SDC comes before the parasitics, so its port budgets pick their
  # reference register on unextracted wires, as in the flow.
  set ::env(DESIGN) ste_top
  set ::env(BUILD_DIR) [file dirname $result]
  source flow/setup.tcl
  source flow/corners.tcl
  read_db $odb
  define_slow_and_fast_scenes
  set ::clock_tree_built 1
  read_sdc constraints/ste_top.sdc
  set_wire_parasitics
  foreach scene {ss ff} {
    read_spef -corner $scene $spef
  }
  set scenes {ss ff}
  set labels {ss SS ff FF}
} else {
  # Read one corner as sign-off does
  set corner $::env(CORNER)
  set platform $::env(FLOW_HOME)/platforms/asap7
  suppress_message STA 1212
  foreach vt $::env(VTS) {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_liberty $views/ste_lane_[string tolower $corner].lib
  read_db $odb

  # Read the parasitics before and after the constraints
  # Sign-off reads them twice: the port budgets' reference register is
  # chosen on extracted wires, and the second read reaches the nets that the
  # SDC's arrival query had already reduced.
  read_spef $spef
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  foreach {name value} [list STE_MODE func SIGNOFF_CORNER $corner SIGNOFF_MODE func] {
    set ::env($name) $value
  }
  source constraints/ste_top.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef
  set scenes {default}
  set labels [list default $corner]
}
puts "flow_vs_signoff: loaded, scenes [dict values $labels]"

set table [open $result.tsv w]
set detail [open $result.rpt w]

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Name a path's start as its register or port
proc start_name {end} {
  set pin [get_property $end startpoint]
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

# Find the clock arrival at a register's clock pin
proc clock_arrival {pin scene side clock} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    lassign [$path tag] - tag_scene - tag_clock
    if {$tag_scene ne $scene || $tag_clock ne $clock} continue
    set time [$path arrival]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Write one path's slack and its parts
# launch is the clock arrival at the launching register (or the input's
# arrival at a port), capture is the clock latency at the capturing pin and
# margin is the library's setup or hold time.
proc write_path {tag scene side end} {
  set capture [$end target_clk]
  set clock [expr {$capture eq "NULL" ? "-" : [get_name $capture]}]
  set path [$end path]
  set start [$path start_path]
  set launch [$start arrival]
  set pins [$path pins]
  set at [lsearch -exact $pins [$start pin]]
  set launch_clock [get_property $end startpoint_clock]
  set launch_name [expr {$launch_clock in {NULL {}} ? "-" : [get_name $launch_clock]}]
  if {$at >= 0 && $at + 1 < [llength $pins] && $launch_name ne "-"} {
    set clock_pin [lindex $pins $at+1]
    set arrival [clock_arrival $clock_pin $scene $side $launch_name]
    if {$arrival ne ""} {
      set launch $arrival
    }
  }
  puts $::table [join [list $::way $tag [dict get $::labels $scene] $side [start_name $end] [get_full_name [$end pin]] \
    $launch_name $clock [ps [$end slack]] [ps $launch] [ps [$end data_arrival_time]] \
    [ps [$end target_clk_delay]] [ps [$end data_required_time]] [ps [$end margin]]] \t]
}

proc scene_words {scene} {
  if {$::way eq "flow"} {
    return [list -scenes $scene]
  }
  return {}
}

# Report the listed paths
# A listed line holds the side (max or min), the start (a register, a port
# or *) and the end pin or port. The first line of each side is also
# reported in full.
set missing 0
if {$listed ne ""} {
  set file [open $listed]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set full {}
  foreach line $lines {
    lassign [split $line \t] side start end
    set to [get_pins -quiet $end]
    if {$to eq ""} {
      set to [get_ports -quiet $end]
    }
    set from {}
    if {$start ne "*"} {
      set from [get_cells -quiet $start]
      if {$from eq ""} {
        set from [get_ports -quiet $start]
      }
    }
    if {$to eq "" || ($start ne "*" && $from eq "")} {
      puts "flow_vs_signoff: FAIL no path $start -> $end in the design"
      incr missing
      continue
    }
    set through [expr {$start eq "*" ? {} : [list -from $from]}]
    foreach scene $scenes {
      set ends [find_timing_paths -path_delay $side {*}[scene_words $scene] {*}$through -to $to]
      if {![llength $ends]} {
        puts "flow_vs_signoff: FAIL no timed $side path $start -> $end at $scene"
        incr missing
        continue
      }
      write_path listed $scene $side [lindex $ends 0]
      if {![dict exists $full $scene,$side]} {
        dict set full $scene,$side 1
        sta::redirect_string_begin
        report_checks -path_delay $side {*}[scene_words $scene] {*}$through -to $to \
          -format full_clock_expanded -fields {slew cap} -digits 1
        puts $detail [sta::redirect_string_end]
      }
    }
  }
  puts "flow_vs_signoff: [llength $lines] listed paths, $missing not found"
}

# List the worst endpoints and the lite_clk paths
if {$worst > 0} {
  foreach scene $scenes {
    foreach side {max min} {
      foreach end [find_timing_paths -path_delay $side {*}[scene_words $scene] -group_path_count $worst -endpoint_path_count 1 -sort_by_slack] {
        write_path worst $scene $side $end
      }
      if {[llength [get_clocks -quiet lite_clk]]} {
        foreach direction {-from -to} {
          foreach end [find_timing_paths -path_delay $side {*}[scene_words $scene] $direction [get_clocks lite_clk] \
                         -group_path_count $worst -endpoint_path_count 1 -sort_by_slack] {
            write_path "lite[string range $direction 1 end]" $scene $side $end
          }
        }
      }
    }
  }
  puts "flow_vs_signoff: worst $worst endpoints written"
}

close $table
close $detail
if {$missing} {
  puts "flow_vs_signoff: FAIL $missing listed paths not found"
  exit 1
}
puts "flow_vs_signoff: PASS wrote $result.tsv"
