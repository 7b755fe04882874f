# instance boxes of a database for the layout picture: LMM_ODB in, LMM_BOXES out
read_db $::env(LMM_ODB)
set block [ord::get_db_block]
set out [open $::env(LMM_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set kind [$master getType]
  if { $kind == "BLOCK" } {
    set group macro
  } elseif { [string match *tapvpwrvgnd* [$master getName]] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]] } {
    continue
  } elseif { [string match spare_* [$inst getName]] } {
    set group spare
  } else {
    set group [lindex [split [$inst getName] /] 0]
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
