# Synthesis

yosys -import
set design $::env(DESIGN)
set out $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags [lmap vt $::env(VTS) { string map {SLVT SL LVT L RVT R} $vt }]
set primary [lindex $vt_tags 0]

# Collect the cell libraries
set libs {}
foreach tag $vt_tags {
  set vt [dict get {L LVT R RVT SL SLVT} $tag]
  lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set seq_lib [lindex $libs 4]
set lib_args [concat {*}[lmap lib $libs { list -liberty $lib }]]

# Collect the banned cells
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed
# by their own steps only.
set file [open $::env(CELLS_DIR)/dont_use.txt]
set banned [split [string trim [read $file]] "\n"]
close $file
lappend banned DFFHQx4_* SDF* ICG*
set dont_use_args [concat {*}[lmap cell $banned { list -dont_use $cell }]]

# Read macros and cells as black boxes
# The top reads the lane's sources for its ports, so it needs the lane's
# SRAMs too.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}
foreach lib $libs {
  read_liberty -lib $lib
}

# Elaborate
set slang_args [list --top $design --ignore-assertions]
if {[llength $::env(KEEP_MODULES)]} {
  lappend slang_args --keep-hierarchy
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Drop the parameter from the hardened lanes
# They are built with the default SAMPLES, and OpenSTA cannot read a
# parameter on an instance.
foreach module $::env(BLACKBOXES) {
  setparam -unset SAMPLES t:$module
}

# Keep the datapath modules
foreach module $::env(KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module
}

# Generic synthesis
synth -top $design -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire

# Gate register banks that share an enable
# clockgate takes only flops with a plain enable, so synchronous resets are
# folded into data and enable first. The test enable is tied low here and
# moved to test_mode in the scan stage.
techmap -map [file dirname [info script]]/sync_reset_map.v
techmap
opt_expr
opt_merge
opt_clean
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(GATE_MIN_FLOPS)

# Map flops and logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
abc {*}$lib_args {*}$dont_use_args -D $::env(CLOCK_PERIOD) {*}$::env(ABC_ARGS)
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
# Every constant input gets its own tie cell, because a single tie cell
# cannot be buffered by repair and its net spans the die.
hilomap -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# Report and write
tee -o $out/reports/1_synth_check.txt check -assert -mapped
tee -o $out/reports/1_synth_stat.txt stat -top $design {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
