# Top abstract

source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Add the M8 straps to the supply pins
# The power grid makes pins of the M9 straps only. The M8 straps are added
# here, in this session alone, so that the abstract offers both layers. The
# database on disk is not changed.
set m8 [$tech findLayer M8]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no $name port in [$block getName]"
  }
  set bpin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [[$bterm getNet] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m8} {
        continue
      }
      odb::dbBox_create $bpin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      incr straps
    }
  }
  $bpin setPlacementStatus FIRM
  puts "handoff: $name gets $straps M8 straps as pins"
}

# Write the abstract
set raw $::env(WORK_DIR)/ste_top_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

# Keep obstructions to M7
# M8 and M9 hold only the supply straps, which are pins, so their
# obstructions would cover the pins and block nothing else.
set file [open $raw]
set lines [split [read $file] "\n"]
close $file
set kept {}
set skip 0
foreach line $lines {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$in_obs && $layer in {M8 M9}}]
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set skip 0
  } elseif {![info exists in_obs]} {
    set in_obs 0
  }
  if {!$skip} {
    lappend kept $line
  }
}
set file [open $::env(LEF) w]
puts -nonewline $file [join $kept "\n"]
close $file

# Check the supply pins and the top obstruction layer
set text [join $kept "\n"]
foreach name {VDD VSS} {
  if {![regexp "PIN $name\n(.*?)END $name\n" $text -> pin]} {
    error "abstract has no $name pin"
  }
  foreach layer {M8 M9} {
    if {![regexp "LAYER $layer ;" $pin]} {
      error "abstract $name pin has no $layer shape"
    }
  }
}
regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions
set layers [regexp -all -inline {LAYER (\S+) ;} $obstructions]
puts "handoff: obstructions on [lmap {match layer} $layers { set layer }]"
puts "handoff: wrote $::env(LEF)"
