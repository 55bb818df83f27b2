# Fill and stream out

source [file dirname [info script]]/setup.tcl
read_db $out/7_eco.odb
set block [ord::get_db_block]

# Fill the rows
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
check_placement -verbose

# Connect the fill supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Check that no internal net bears a port's name
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    error "net [$net getName] is not on the port of the same name"
  }
}

# Write the database, DEF and netlist
write_db $out/8_final.odb
write_def $out/8_final.def
write_verilog $out/8_final.v

# Extract the parasitics for the views and flat timing
# The kit gives one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_final.spef

# Write KLayout's technology file
# KLayout reads the LEF paths in it relative to the DEF's folder, and a DEF
# streamed with the wrong base loses its vias with only a warning.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}
if {$design eq "ste_top"} {
  lappend lefs [file normalize $::env(LANE_DIR)/views/ste_lane.lef]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $out/8_final.lyt --lef-files {*}$lefs --reference-dir $out >@ stdout 2>@ stderr

# Stream the GDS with the cells as instances
# The SRAMs have no layout in the kit, so they stay empty cells.
set gds_files [lmap tag $vt_tags { string cat $platform/gds/asap7sc7p5t_28_ $tag _220121a.gds }]
if {$design eq "ste_top"} {
  lappend gds_files [file normalize $::env(LANE_DIR)/8_final.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$out/8_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$out/8_final.gds -rd tech_file=$out/8_final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote $out/8_final.gds"
