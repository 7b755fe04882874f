read_db $::env(LMM_ODB)
set block [ord::get_db_block]

# The die is an L, and odb fills the notch with system obstructions on every layer. Those
# are released here (the database is not written back), so that the abstract leaves the
# notch free for the converter-model engine.
set die [$block getDieArea]
set released 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction isSystemReserved] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    $obstruction setIsSystemReserved 0
    odb::dbObstruction_destroy $obstruction
    incr released
  }
}
puts "handoff-lef: released $released notch obstructions, [llength [$block getObstructions]] left"
if {$released == 0} {
  error "handoff-lef: no notch obstruction found"
}

# The rows are obstructed whole on the routing layers, so that nothing is routed over the
# block. Rows of one width are taken as one span, which also covers the macros between
# them. Between the rows and the die edge the abstract keeps the wires' own shapes, which
# leaves the pins open from outside.
set extents {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [list [$box xMin] [$box xMax]]
  if {[dict exists $extents $key]} {
    lassign [dict get $extents $key] bottom top
    dict set extents $key [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}]]
  } else {
    dict set extents $key [list [$box yMin] [$box yMax]]
  }
}
set tech [[ord::get_db] getTech]
foreach layer {met1 met2 met3 met4 met5} {
  dict for {key span} $extents {
    odb::dbObstruction_create $block [$tech findLayer $layer] [lindex $key 0] [lindex $span 0] [lindex $key 1] [lindex $span 1]
  }
}
puts "handoff-lef: rows obstructed as [dict size $extents] rectangles: $extents"

write_abstract_lef $::env(LMM_LEF).raw

# drop the well layers from the obstructions, which carry half a million rectangles and no routing
set raw [open $::env(LMM_LEF).raw r]
set lef [open $::env(LMM_LEF) w]
set in_obs 0
set keep 1
while {[gets $raw line] >= 0} {
  if {[regexp {^  OBS$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^  END$} $line]} {
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set keep [expr {$layer ni {nwell pwell}}]
  }
  if {$keep} {
    puts $lef $line
  }
}
close $raw
close $lef
file delete $::env(LMM_LEF).raw
