# Timing ECO on the routed database
#
# Repairs setup, slew and hold on extracted parasitics of the routed wires by
# swapping cells between the L and R flavours alone. The flavours share
# their footprint and pins, so no cell moves and no wire changes. A repair
# that inserted buffers and routed their nets again in detail was tried: the
# router, run on the routed database, started from 1,208 violations where 58
# nets had been torn up and still had 63 after six rounds.

source [file dirname [info script]]/setup.tcl
set reports $out/reports
set script [info script]

# Extract a routed database in a session of its own
# The extractor reorders the wires of the database that it reads, and a
# detailed route on such wires reported about a million violations. So this
# script runs itself again with EXTRACT_DB and EXTRACT_SPEF set, and that
# session only extracts.
if {[info exists ::env(EXTRACT_DB)]} {
  read_db $::env(EXTRACT_DB)
  # The kit gives one set of extraction rules, which serves every corner.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
  puts "eco: wrote $::env(EXTRACT_SPEF) from $::env(EXTRACT_DB)"
  exit
}
proc extract_apart {odb spef} {
  set ::env(EXTRACT_DB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit $::script >@ stdout 2>@ stderr
  unset ::env(EXTRACT_DB) ::env(EXTRACT_SPEF)
}
extract_apart $out/7_route.odb $reports/7_eco_before.spef

source [file dirname [info script]]/corners.tcl
read_db $out/7_route.odb
set block [ord::get_db_block]

# Load both corners
define_slow_and_fast_scenes
keep_to_approved_cells

# Read the extracted parasitics into both scenes
# One read of a SPEF serves only one scene. The parasitics go in ahead of
# the constraints as well as after them, because the port budgets take the
# register nearest the mean clock arrival as their reference. Read on
# unextracted clock wires, the e2e3aa1 top took one 19 ps earlier than
# sign-off's and saw its input paths 20.8 ps better than sign-off did.
proc read_both {file} {
  foreach scene {ss ff} {
    read_spef -corner $scene $file
  }
}
read_both $reports/7_eco_before.spef

# Read the built tree's constraints
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_wire_parasitics
read_both $reports/7_eco_before.spef
report_slack eco_before
report_check_types -max_slew -max_capacitance -violators > $reports/7_eco_electrical_before.txt

# Note each cell's master, and each net that has wires
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# Swap flavours on the failing setup paths
# An R cell with an L twin on the data path of an endpoint under the setup
# margin at SS gets the L flavour; rounds repeat while such an
# endpoint is left and a round swaps something. The resizer's own flavour
# swap was tried first: it destroyed the wires of the nets it touched.
# Master swaps call back into the router, which must be listening.
global_route -start_incremental

# One round of flavour swaps on the data paths of failing endpoints
# Paths go stale once timing updates, so their output pins are listed first,
# then judged, then swapped. A cell of flavour FROM with a twin of flavour TO
# is swapped; with a SETUP_FLOOR its output must also keep that much setup
# slack. Returns the number of cells swapped.
proc flavour_round {side scene slack from to {setup_floor ""}} {
  set pins {}
  foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max $slack -group_path_count 100000 -endpoint_path_count 1] {
    set path [$end path]
    if {$path eq "NULL"} continue
    foreach pin [$path pins] {
      if {[get_property $pin direction] ne "output"} continue
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      # A path's pins run from its end back to its start. A hold path may
      # also slow the register that launches it: a lane's last hold miss ran
      # straight from one register's output to the next one's input, with no
      # cell between them to swap.
      if {$side eq "min" && [regexp {^(SDF|DFF)} $ref]} {
        lappend pins [get_full_name $pin]
      }
      if {[regexp {^(SDF|DFF|ICG|fakeram|ste_lane)} $ref]} break
      lappend pins [get_full_name $pin]
    }
  }
  set twins {}
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_$from $ref]} continue
    if {$setup_floor ne "" && [get_property $pin slack_max] < $setup_floor} continue
    set twin [regsub "_ASAP7_75t_$from\$" $ref "_ASAP7_75t_$to"]
    if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} continue
    dict set twins [get_full_name $cell] $twin
  }
  dict for {name twin} $twins {
    [sta::sta_to_db_inst [get_cells $name]] swapMaster [[ord::get_db] findMaster $twin]
  }
  return [dict size $twins]
}
# The setup and hold margins come from the make command for each level.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set fast_tag [lindex $vt_tags 0]
for {set round 1} {$round <= 5} {incr round} {
  set ends [llength [find_timing_paths -path_delay max -scenes ss -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1]]
  if {!$ends} break
  set swapped [flavour_round max ss $setup_margin R $fast_tag]
  puts "eco: setup round $round, $ends endpoints under $setup_margin ps, $swapped cells to the faster flavour"
  if {!$swapped} break
}

# Delay the clock of a register that still misses setup
# Where the failing path's cells have the faster flavour already, a register
# whose clock pin has a delay cell of its own from the tree stage's port
# padding gives that cell the slower flavour, some 5 ps later at SS, if its
# input hold and output setup keep 10 ps over the margins. In the clean
# rebuild at 99f05fe, m_plane_tdata[13] missed setup by 0.6 ps at SS on a
# path of L cells alone, behind two BUFx2 on its clock pin.
if {"R" in $vt_tags} {
  set delayed 0
  foreach end [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [$end pin]]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    set clock_net [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
    set driver ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match port_delay* [$driver getName]] || [llength [$clock_net getITerms]] != 2} continue
    set master [[$driver getMaster] getName]
    if {$master ne "BUFx2_ASAP7_75t_$fast_tag"} continue
    set hold [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
      set value [get_property $pin slack_min]
      expr {[string is double -strict $value] ? $value : 1e6}
    }]]
    set setup [get_property [get_pins $name/QN] slack_max]
    if {$hold < $hold_margin + 10.0 || ![string is double -strict $setup] || $setup < $setup_margin + 10.0} {
      puts [format "eco: %s misses setup, its clock cell %s left (hold %.1f ps, output setup %s ps)" $name [$driver getName] $hold $setup]
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    puts [format "eco: %s clocked later, %s to BUFx2_ASAP7_75t_R (hold %.1f ps, output setup %.1f ps before)" $name [$driver getName] $hold $setup]
    incr delayed
  }
  puts "eco: $delayed register clocks delayed by a slower delay cell"
}

# Give the drivers of nets over the slew limit the faster flavour
# Only an R cell with an L twin is swapped; any other stays and is reported.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}
foreach pin [slew_violators $reports/7_eco_slew.txt] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    puts "eco: no cell drives $pin"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set name [[$inst getMaster] getName]
  set twin [regsub {_ASAP7_75t_R$} $name "_ASAP7_75t_$fast_tag"]
  set master [[ord::get_db] findMaster $twin]
  if {$twin eq $name || $master eq "NULL" || [get_lib_cells */$twin] eq ""} {
    puts "eco: $pin is over the slew limit and its driver [$inst getName] ($name) has no faster twin"
    continue
  }
  $inst swapMaster $master
  puts "eco: [$inst getName] $name -> $twin for the slew at $pin"
}

# Give the cells on short hold paths the slower flavour
# An L cell with an R twin on the data path of an endpoint under the hold
# margin at FF, or the register that launches it, is swapped when its output
# keeps 30 ps of setup slack. Rounds repeat while such an endpoint is left
# and a round swaps something.
if {"R" in $vt_tags} {
  for {set round 1} {$round <= 5} {incr round} {
    set misses [llength [find_timing_paths -path_delay min -scenes ff -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]]
    if {!$misses} break
    set swapped [flavour_round min ff $hold_margin $fast_tag R 30.0]
    puts "eco: hold round $round, $misses endpoints under $hold_margin ps of hold, $swapped cells to the slower flavour"
    if {!$swapped} break
  }
}
# The router's incremental session is left open: ending it routes the
# changed nets again in the global router and destroys their wires, which
# left 163 nets of the top open at the first ECO.

# Check that every net with wires kept them
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $wired [$net getName]] && [$net getWire] eq "NULL"} {
    error "eco: net [$net getName] lost its wires"
  }
}

# Count the swaps and check that every cell kept its place and footprint
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: [$inst getName] is new, but this ECO only swaps flavours"
  }
  set before [[ord::get_db] findMaster [dict get $masters $name]]
  set after [$inst getMaster]
  if {$before ne $after} {
    if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
      error "eco: [$inst getName] changed footprint from [$before getName] to [$after getName]"
    }
    incr swapped
  }
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  error "eco: the number of cells changed"
}
puts "eco: $swapped cells swapped to the other flavour, none moved"
write_db $out/7_eco.odb

# Report timing on a fresh extraction, in a session of its own
extract_apart $out/7_eco.odb $reports/7_eco_after.spef
read_both $reports/7_eco_after.spef
report_slack eco_after
report_tns > $reports/7_eco_tns.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/7_eco_paths_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/7_eco_paths_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/7_eco_electrical.txt
report_utilization 7_eco
