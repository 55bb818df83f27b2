# Instance boxes for the layout picture

read_db $::env(ODB)
set block [ord::get_db_block]
set file [open $::env(BOXES) w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write one line per placed instance, macros first
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    # Taps and fill are left out of the picture
    set kind tap
  } elseif {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
    set kind flop
  } else {
    set kind logic
  }
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
close $file
