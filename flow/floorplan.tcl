# Floorplan

source [file dirname [info script]]/setup.tcl

# Read the netlist
read_verilog $out/1_synth.v
link_design $design
keep_to_approved_cells
set block [ord::get_db_block]

# Size the die and core
# The south core edge sits 2.16 um up, a common multiple of the row height
# (0.27) and the M4 pitch (0.048), so macros flush with it have their pins on
# track. West and east margins are 0.432 um for the same reason in x.
set site_width 0.054
set row_height 0.27
set margin_x 0.432
set margin_y 2.16
# The lane's core holds its scan-inserted cells, taps and hold buffers at 53%
# beside its SRAMs. The top's width is the lane row with its west strip and
# channels, and its die is twice as wide as it is tall.
set west_strip 19.872
if {$design eq "ste_lane"} {
  set core_width 104.544
  set core_height 110.16
} else {
  set lane_master [[[ord::get_db_block] findInst u_lane0] getMaster]
  set lane_width [expr {[$lane_master getWidth] / 1000.0}]
  set lane_step [expr {floor(($lane_width + 12.0) / 0.432 + 1e-6) * 0.432}]
  set core_width [expr {ceil(($west_strip + 3 * $lane_step + $lane_width) / $site_width - 1e-6) * $site_width}]
  set die_height [expr {($core_width + 2 * $margin_x) / 2}]
  set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
}
puts [format "floorplan: core %.3f x %.3f um" $core_width $core_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Snap an offset to a grid step
proc on_grid {offset step} {
  return [expr {round($offset / $step) * $step}]
}

# Find the macros by master
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

if {$design eq "ste_lane"} {

  # Place the other-image SRAMs
  # The even SRAM is mirrored so both face the datapath column between them.
  set column 30.0
  lassign [macros_of fakeram_256x128] even odd
  place_macro -macro_name $even -location [list $margin_x $margin_y] -orientation MY -exact
  set odd_x [on_grid [expr {16.72 + $column}] $site_width]
  place_macro -macro_name $odd -location [list [expr {$margin_x + $odd_x}] $margin_y] -orientation R0 -exact

  # Stack the plane-row SRAMs at the east edge
  # The core width is a whole number of sites and the SRAM is not, so the
  # SRAMs stop 34 nm short of the east edge and stay flush with the south
  # edge. The upper one sits 43.2 um up, the next row also on an M4 track.
  set east_x [expr {$margin_x + [on_grid [expr {$core_width - 16.72 - $site_width / 2}] $site_width]}]
  set height 0.0
  foreach macro [macros_of fakeram_256x64] {
    place_macro -macro_name $macro -location [list $east_x [expr {$margin_y + $height}]] -orientation R0 -exact
    set height 43.2
  }

} else {

  # Place the lanes in a row on the south edge
  # Lane origins are on a 0.432 um step so the lanes' own tracks line up.
  set lane_height [expr {[$lane_master getHeight] / 1000.0}]
  foreach index {0 1 2 3} {
    set x [expr {$margin_x + $west_strip + $index * $lane_step}]
    place_macro -macro_name u_lane$index -location [list $x $margin_y] -orientation R0 -exact
  }

  # Place each lane's root clock gate beside its clock pin
  # The gate is fixed on the first row above the lane so that placement
  # cannot pull it away from the pin it drives.
  foreach index {0 1 2 3} {
    set pin [[[$block findInst u_lane$index] findITerm clk] getBBox]
    set x [expr {[on_grid [expr {([$pin xMin] + [$pin xMax]) / 2000.0 - $margin_x}] $site_width] + $margin_x}]
    set y [expr {$margin_y + ceil(($lane_height + 0.54) / $row_height) * $row_height}]
    set row_index [expr {round(($y - $margin_y) / $row_height)}]
    set orient [expr {$row_index % 2 ? "MX" : "R0"}]
    place_inst -name u_lane_gate$index.u_icg -location [list $x $y] -orientation $orient -status FIRM
  }

  # Place the line buffers above lanes 1 and 2
  # Each image's pair faces inward, so the west SRAM of a pair is mirrored.
  # The SRAMs stand under the north core edge, on the 2.16 um step, which
  # leaves a band of about 34 um between them and the lanes for the lanes'
  # north pins and the logic that feeds them. With the SRAMs 12 um above the
  # lanes, global routing needed 33 rounds to clear that band, and the clock
  # and data nets there took detours.
  set buffers [macros_of fakeram7_256x256]
  set buffer_height [expr {[[[$block findInst [lindex $buffers 0]] getMaster] getHeight] / 1000.0}]
  set buffer_y [expr {$margin_y + floor(($core_height - $buffer_height) / 2.16 + 1e-6) * 2.16}]
  foreach {west east} $buffers index {1 2} {
    set x [expr {$margin_x + $west_strip + $index * $lane_step}]
    place_macro -macro_name $west -location [list $x $buffer_y] -orientation MY -exact
    set x [expr {$x + [on_grid [expr {$lane_width - 33.25}] $site_width]}]
    place_macro -macro_name $east -location [list $x $buffer_y] -orientation R0 -exact
  }
}

# Check the macros
# Every macro must lie inside the core, on the site grid, and clear of the others.
set core_box [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core_box xMin]) % 54 || ([$box yMin] - [$core_box yMin]) % 270} {
    error "macro $name is off the site grid"
  }
  foreach other $placed {
    lassign $other other_name other_box
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "macro $name overlaps $other_name"
    }
  }
  lappend placed [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  $inst setPlacementStatus FIRM
  puts "floorplan: macro $name at [$box xMin] [$box yMin] [$inst getOrient]"
}

# Insert taps and endcaps
# Rows stop 1.08 um short of a macro in x and 0.54 um in y, which leaves the
# keep-out for the pin-side hold buffers.
set primary [lindex $vt_tags 0]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary \
  -endcap_master TAPCELL_ASAP7_75t_$primary \
  -halo_width_x 1.08 \
  -halo_width_y 0.54

# Place the pins by side
if {$design eq "ste_lane"} {
  set north [get_ports {clk rst_n test_mode scan_en scan_in* scan_out* cfg_* fill_* ref_* prow_* res_*}]
  set_io_pin_constraint -pin_names $north -region top:*
  # Keep the link above the SRAMs, level on both sides so that lanes in a row
  # line up across their channel.
  set_io_pin_constraint -pin_names [get_ports nbr_in_*] -region left:90-110
  set_io_pin_constraint -pin_names [get_ports nbr_out_*] -region right:90-110
} else {
  # The clock enters level with the lane gate row, where its trunk runs east.
  set west [get_ports {rst_n s_left_* s_right_* s_plane_* m_plane_*}]
  set_io_pin_constraint -pin_names [get_ports clk] -region left:118-122
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names [get_ports {s_axil_* irq lite_clk_en}] -region top:*
  set_io_pin_constraint -pin_names [get_ports {test_mode scan_en scan_in* scan_out*}] -region right:*
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

report_utilization 2_floorplan

write_db $out/2_floorplan.odb
