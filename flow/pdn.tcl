# Power grid

source [file dirname [info script]]/setup.tcl
read_db $out/2_floorplan.odb

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and straps
# The lane ends on M6 with its supply pins there. The top adds M7 to reach
# the lanes and carries power on M8 and M9.
set top_layer [dict get {ste_lane M6 ste_top M9} $design]
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps stand 2.7 um apart at both levels. The lane's static drop was
# 0.445% at a 5.4 um pitch and 0.384% at 2.7 um with the straps offset
# 0.3 um, against 0.3%, worst at a clock buffer at the end of a row beside an
# SRAM, which its rails fed from one side only over 1.4 um. On that placement
# the straps' offset decided it: 0.31% at 0.75 um, 0.23% at 1.2 um, 0.19% at
# 1.65 um and 0.21% at 2.1 um; 1.35 um straps read 0.18% but that lane did
# not finish detailed routing. The lane takes 1.65 um. The top keeps 0.3 um
# under its M7 to M9 straps.
set m5_offset [dict get {ste_lane 1.65 ste_top 0.3} $design]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper straps of the top
# Vias from M6 to M7 and from M8 to M9 are spread to keep the cut spacing
# that the deck wants; pdngen's default arrays are too dense there.
# The signoff drop analysis gives M7 to M9 0.4 ohm a square and each cut
# 6 to 8 ohm, so the lanes' current needs M7 straps every 5.4 um and M8 at
# its widest, 2 um, every 8 um. M8 and M9 carry no signals. With M7 at
# 10.8 um and M8 1.6 um wide at 25 um the top read 8.7% on VDD and 5.2% on
# VSS, and on its placement this grid reads 1.42% and 1.59%.
if {$design eq "ste_top"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 8.0 -offset 6.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 6.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# SRAM grids
# The SRAM supply pins are M4 bars across the whole macro, so M5 straps over
# each SRAM tie them to the M6 straps.
# At the top the core's M5 straps stop 0.27 um short of an SRAM's north and
# south edges, so that they reach the rails of the row beside the edge. With
# 0.54 um they stopped at that row's outer rail, and sign-off read its worst
# drop there (2.21% on VSS, 15.4 mV, below u_left_odd's south edge).
set srams [dict get {ste_lane {fakeram_256x128 fakeram_256x64} ste_top {fakeram7_256x256}} $design]
set sram_halo [dict get {ste_lane {1.08 0.54 1.08 0.54} ste_top {1.08 0.27 1.08 0.27}} $design]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo $sram_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Lane grids at the top
# The halo above and below a lane is 0.27 um, so that the core's M5 straps
# reach the first row outside the lane. With 1 um that row's rails were fed
# only from the channels, and a clock buffer above the east lane read 61 mV
# of drop.
if {$design eq "ste_top"} {
  define_pdn_grid -name lane -voltage_domains CORE -macro -cells ste_lane -halo {1.0 0.27 1.0 0.27}
  add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# Check every supply pin
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/3_pdn_$net.rpt
}

write_db $out/3_pdn.odb
