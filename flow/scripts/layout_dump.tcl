# Writes the die, each macro and each standard cell as a rectangle with its top-level unit.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master isCoreAutoPlaceable] && [$master getType] != "CORE_WELLTAP" } {
    set kind cell
  } else {
    continue
  }
  set name [$inst getName]
  set unit [lindex [split $name "./"] 0]
  if { ![string match u_* $unit] } {
    set unit top
  }
  puts $out "$kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
exit
