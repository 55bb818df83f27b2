# Stage setup

set design $::env(DESIGN)
set out $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Read technology and cells
set vt_tags [lmap vt $::env(VTS) { string map {SLVT SL LVT L RVT R} $vt }]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Read macros
set macros [dict get {
  ste_lane {fakeram_256x128 fakeram_256x64}
  ste_top {fakeram7_256x256}
} $design]
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
if {$design eq "ste_top"} {
  read_lef $::env(LANE_DIR)/views/ste_lane.lef
}

# Read timing at one corner, the slow one unless CORNER says otherwise
# The standard cells come first so that the session works in ps and fF.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
suppress_message STA 1212
foreach tag $vt_tags {
  set vt [dict get {L LVT R RVT SL SLVT} $tag]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {$design eq "ste_top"} {
  read_liberty $::env(LANE_DIR)/views/ste_lane_[string tolower $corner].lib
}

# Keep to the approved cells
# DFFHQx4 is barred as well because it has no scan twin. OpenSTA takes the
# list only once a design is linked.
proc keep_to_approved_cells {} {
  set file [open $::env(CELLS_DIR)/dont_use.txt]
  set banned [split [string trim [read $file]] "\n"]
  close $file
  lappend banned {*}[lmap tag $::vt_tags { string cat DFFHQx4_ASAP7_75t_ $tag }]
  set loaded [lsearch -all -inline -regexp $banned "_([join $::vt_tags |])\$"]
  set_dont_use [get_lib_cells [lmap cell $loaded { string cat */ $cell }]]
}

# Report utilization
# Utilization counts standard cells and taps over the core less the macros.
proc report_utilization {stage} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set report [open $::out/reports/${stage}_area.txt w]
  puts $report [format "core_um %.3f x %.3f" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
  puts $report [format "core_area_um2 %.1f" $core_area]
  puts $report [format "macro_area_um2 %.1f" $macro_area]
  puts $report [format "instances %d" $cells]
  puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "utilization_pct %.1f" $utilization]
  close $report
  puts [format "%s: %d instances, %.1f um2 of cells, utilization %.1f%%" $stage $cells $cell_area $utilization]
}

# Set wire parasitics
# The platform gives M8 and M9 no resistance, which stops the drop analysis,
# so they take the extraction rules' values.
proc set_wire_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
