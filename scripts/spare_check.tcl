set root $::env(LMM_ROOT)
set odb_file $::env(LMM_ODB)

if { ![file exists $odb_file] } {
  puts "spare-check: MISS $odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
proc um { value } {
  return [ord::dbu_to_microns $value]
}

set radius ""
set config [open $root/flow/config.mk]
while { [gets $config line] >= 0 } {
  regexp {^\s*export\s+LMM_SPARE_RADIUS\s*\??=\s*(\S+)} $line -> radius
}
close $config
if { ![string is double -strict $radius] } {
  puts "spare-check: MISS LMM_SPARE_RADIUS cannot be read from flow/config.mk"
  exit 1
}

# logic cells and spare groups, as at placement; antenna diodes join taps, fill and decap
set logic {}
set logic_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] == "BLOCK" || [regexp {tapvpwrvgnd|decap|__fill|__diode} $name] } {
    continue
  }
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  set box [$inst getBBox]
  set point [list [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2.0 }] [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2.0 }] [$inst getName]]
  if { [regexp {^spare_(g[0-9]+)_} [$inst getName] -> group] } {
    set spare_area [expr { $spare_area + $area }]
    lappend members($group) $point
  } elseif { [regexp {^spare_r[0-9]+_} [$inst getName]] } {
    set spare_area [expr { $spare_area + $area }]
  } else {
    set logic_area [expr { $logic_area + $area }]
    lappend logic $point
  }
}
set groups [array names members]
if { [llength $groups] == 0 || [llength $logic] == 0 } {
  puts "spare-check: MISS [llength $groups] spare groups and [llength $logic] logic cells on $odb_file"
  exit 1
}

# a group stands at the mean of its cells' centres, binned by the radius
foreach group $groups {
  set sx 0.0
  set sy 0.0
  foreach point $members($group) {
    set sx [expr { $sx + [lindex $point 0] }]
    set sy [expr { $sy + [lindex $point 1] }]
  }
  set count [llength $members($group)]
  set centre [list [expr { $sx / $count }] [expr { $sy / $count }] $group]
  lappend centres "[expr { int([lindex $centre 0] / $radius) }],[expr { int([lindex $centre 1] / $radius) }]" $centre
  lappend all_centres $centre
}
array set binned {}
foreach { key centre } $centres {
  lappend binned($key) $centre
}

# distance from each logic cell's centre to the nearest group centre
set far {}
set worst 0.0
set worst_cell ""
foreach point $logic {
  lassign $point x y cell
  set column [expr { int($x / $radius) }]
  set row [expr { int($y / $radius) }]
  set nearest 1e9
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key "[expr { $column + $i }],[expr { $row + $j }]"
      if { [info exists binned($key)] } {
        foreach centre $binned($key) {
          set nearest [expr { min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1])) }]
        }
      }
    }
  }

  # beyond the neighbouring bins every group is searched, so the farthest distance is exact
  if { $nearest > $radius } {
    foreach centre $all_centres {
      set nearest [expr { min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1])) }]
    }
    lappend far [list $cell $nearest $x $y]
  }
  if { $nearest > $worst } {
    set worst $nearest
    set worst_cell $cell
  }
}
foreach item [lsort -real -decreasing -index 1 $far] {
  puts [format "beyond %.0f um: %s %.1f um from a group, at (%.1f, %.1f)" $radius {*}$item]
}

set share [expr { 100.0 * $spare_area / ($logic_area + $spare_area) }]
set status [expr { [llength $far] == 0 && $share <= 3.5 ? "ok" : "MISS" }]
puts [format "spare-check: %s, %d of %d logic cells beyond %.0f um of a group centre (farthest %.1f um, %s), %d groups, share %.2f%% of cell area (%.0f of %.0f um2, planned 3, limit 3.5), on %s" \
  $status [llength $far] [llength $logic] $radius $worst $worst_cell [llength $groups] $share $spare_area [expr { $logic_area + $spare_area }] $odb_file]
exit [expr { $status != "ok" }]
