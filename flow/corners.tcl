# Slow and fast scenes

# Load the fast cells and split the session into two scenes
# The setup script reads the slow corner alone. Hold is repaired at both, so
# the fast cells join here and each corner gets its own scene. The SRAM
# models are typical only and serve both.
proc define_slow_and_fast_scenes {} {
  suppress_message STA 1111
  set slow [lmap lib [get_libs *] { get_name $lib }]
  set fast [lsearch -all -inline $slow fakeram*]
  foreach tag $::vt_tags {
    set vt [dict get {L LVT R RVT SL SLVT} $tag]
    foreach name [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                    OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib] {
      set loaded [lmap lib [get_libs *] { get_name $lib }]
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_$name
      foreach lib [get_libs *] {
        if {[get_name $lib] ni $loaded} {
          lappend fast [get_name $lib]
        }
      }
    }
  }
  if {$::design eq "ste_top"} {
    read_liberty $::env(LANE_DIR)/views/ste_lane_ff.lib
    lappend fast ste_lane_ff
  }
  define_scene ss -mode default -liberty $slow
  define_scene ff -mode default -liberty $fast
}

# Report the worst slack of each scene
# Each path group gives its worst path, and the figure is the worst over all
# of them, not the first group's.
proc report_slack {stage} {
  foreach scene {ss ff} {
    foreach side {max min} {
      set slack none
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set value [sta::time_sta_ui [$path slack]]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      if {$slack ne "none"} {
        set slack [format %.1f $slack]
      }
      puts "$stage: $scene $side worst slack $slack ps"
    }
  }
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "%s: setup total negative slack %.1f ps, %d failing setup endpoints, %d failing hold endpoints" \
    $stage $total [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}
