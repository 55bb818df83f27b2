# Flavour share and leakage of each level

sta::set_thread_count $::env(THREADS)
source [file dirname [info script]]/flat_design.tcl
set lanes [open_flat_design flavour_share TT]
set scene [sta::cmd_scene]
puts "flavour_share: leakage at TT with the tool's default activity"

# Count one level's cells and leakage by flavour
# Fill, decap and tap cells are counted apart from the logic, since they
# take no part in timing.
proc count_level {level cells} {
  set flavours {L R SL}
  foreach kind {all logic} {
    foreach tag $flavours {
      dict set counts "$kind $tag" 0
    }
  }
  foreach tag $flavours {
    dict set leakages $tag 0.0
  }
  foreach cell $cells {
    set ref [get_property $cell ref_name]
    set tag [cell_flavour $ref]
    if {$tag eq ""} {
      puts "flavour_share: FAIL [get_full_name $cell] is a $ref, which has no flavour tag"
      exit 1
    }
    if {[get_property $cell liberty_cell] eq ""} {
      puts "flavour_share: FAIL [get_full_name $cell] ($ref) has no Liberty cell"
      exit 1
    }
    dict incr counts "all $tag"
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $ref]} {
      dict incr counts "logic $tag"
    }
    lassign [sta::instance_power $cell $::scene] internal switching leakage total
    dict set leakages $tag [expr {[dict get $leakages $tag] + $leakage}]
  }
  foreach kind {all logic} {
    set total [tcl::mathop::+ {*}[lmap tag $flavours { dict get $counts "$kind $tag" }]]
    if {$total == 0} {
      puts "flavour_share: FAIL $level has no standard cell"
      exit 1
    }
    set row [lmap tag $flavours {
      format "%s %d (%.2f%%)" $tag [dict get $counts "$kind $tag"] [expr {100.0 * [dict get $counts "$kind $tag"] / $total}]
    }]
    puts [format "flavour_share: %s %-5s cells %6d, %s" $level $kind $total [join $row ", "]]
  }
  set leakage [tcl::mathop::+ {*}[dict values $leakages]]
  if {!($leakage > 0.0)} {
    puts "flavour_share: FAIL $level has no leakage"
    exit 1
  }
  set row [lmap tag $flavours { format "%s %.4f" $tag [expr {[dict get $leakages $tag] * 1e3}] }]
  puts [format "flavour_share: %s leakage %.4f mW, %s" $level [expr {$leakage * 1e3}] [join $row ", "]]
  return $counts
}

# Count the top's own cells and each lane
set first ""
foreach {level cells} [cells_by_level $lanes] {
  set counts [count_level $level $cells]
  if {$level eq "ste_top"} continue
  if {$first eq ""} {
    set first $counts
  } elseif {$counts ne $first} {
    puts "flavour_share: FAIL $level differs from [lindex $lanes 0] in its cells"
    exit 1
  }
}
puts "flavour_share: PASS every level counted"
