set root $::env(LMM_ROOT)
set odb_file $::env(LMM_ODB)
set misses 0

proc term { name value } {
  puts [format "%-34s %12.0f um2" $name $value]
}

proc miss { text } {
  puts "MISS $text"
  incr ::misses
}

if { ![file exists $odb_file] } {
  puts "utilization: MISS $odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
proc um { value } {
  return [ord::dbu_to_microns $value]
}

# halo and planned utilization from the flow settings
set settings [dict create]
set config [open $root/flow/config.mk]
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
foreach name {LMM_MACRO_HALO LMM_UTILIZATION} {
  if { ![dict exists $settings $name] || ![string is double -strict [dict get $settings $name]] } {
    puts "utilization: MISS $name cannot be read from flow/config.mk"
    exit 1
  }
}
set halo [dict get $settings LMM_MACRO_HALO]
set planned [expr { 100.0 * [dict get $settings LMM_UTILIZATION] }]

# core outline: the row polygon with its collinear points dropped
set vector [[$block getCoreAreaPolygon] getPoints]
set points {}
for { set i 0 } { $i < [$vector size] } { incr i } {
  set point [$vector get $i]
  set xy [list [um [$point getX]] [um [$point getY]]]
  if { [llength $points] == 0 || $xy != [lindex $points end] } {
    lappend points $xy
  }
}
if { [llength $points] > 1 && [lindex $points 0] == [lindex $points end] } {
  set points [lrange $points 0 end-1]
}
set changed 1
while { $changed && [llength $points] > 3 } {
  set changed 0
  set count [llength $points]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $points [expr { ($i + $count - 1) % $count }]] ax ay
    lassign [lindex $points $i] bx by
    lassign [lindex $points [expr { ($i + 1) % $count }]] cx cy
    if { abs(($bx - $ax) * ($cy - $ay) - ($by - $ay) * ($cx - $ax)) < 1e-6 } {
      set points [lreplace $points $i $i]
      set changed 1
      break
    }
  }
}
set core_area 0.0
set count [llength $points]
for { set i 0 } { $i < $count } { incr i } {
  lassign [lindex $points $i] ax ay
  lassign [lindex $points [expr { ($i + 1) % $count }]] bx by
  set core_area [expr { $core_area + $ax * $by - $bx * $ay }]
}
set core_area [expr { abs($core_area) / 2.0 }]
puts "core outline: $count vertices, [join [lmap point $points { format (%.2f,%.2f) {*}$point }] { }]"
if { $count != 6 } {
  miss "core outline has $count vertices, not the six of the L"
}

# cells by kind
set kinds {logic 0.0 spare 0.0 tap 0.0 antenna 0.0 fill 0.0 decap 0.0}
set macro_area 0.0
set macro_halo_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] == "BLOCK" } {
    incr macro_count
    set macro_area [expr { $macro_area + $area }]
    set macro_halo_area [expr { $macro_halo_area + ([um [$master getWidth]] + 2 * $halo) * ([um [$master getHeight]] + 2 * $halo) }]
    continue
  }
  if { [string match *tapvpwrvgnd* $name] } {
    set kind tap
  } elseif { [string match *decap* $name] } {
    set kind decap
  } elseif { [string match *__fill* $name] } {
    set kind fill
  } elseif { [string match *__diode* $name] } {
    set kind antenna
  } elseif { [string match spare_g* [$inst getName]] } {
    set kind spare
  } else {
    set kind logic
  }
  dict set kinds $kind [expr { [dict get $kinds $kind] + $area }]
}
if { $macro_count != 7 || $core_area <= 0.0 } {
  miss "$macro_count macros, core $core_area um2"
}

# decap and fill fill the rows after placement, so they stay out of the figure
set cell_area [expr { [dict get $kinds logic] + [dict get $kinds spare] + [dict get $kinds tap] + [dict get $kinds antenna] }]
set free_area [expr { $core_area - $macro_halo_area }]
term "logic cells" [dict get $kinds logic]
term "spare cells" [dict get $kinds spare]
term "tap cells" [dict get $kinds tap]
term "antenna diodes" [dict get $kinds antenna]
term "standard cells counted" $cell_area
term "decap (not counted)" [dict get $kinds decap]
term "fill (not counted)" [dict get $kinds fill]
term "core polygon" $core_area
term "macros, $macro_count" $macro_area
term "macros with $halo um halos" $macro_halo_area
term "core less macros with halos" $free_area
if { $free_area <= 0.0 || $cell_area <= 0.0 } {
  puts "utilization: MISS a term is empty, on $odb_file"
  exit 1
}

# the plan's figure counts the macros as used core area
set free_utilization [expr { 100.0 * $cell_area / $free_area }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "standard cells over the core less macros with halos: %.1f%%" $free_utilization]
puts [format "standard cells and macros over the core: %.1f%%, planned %.0f%% +- 3" $utilization $planned]
if { abs($utilization - $planned) > 3.0 } {
  miss [format "%.1f%% lies outside %.0f%% +- 3" $utilization $planned]
}
puts [format "utilization: %s, %.1f%% cells and macros over the core (planned %.0f +- 3), %.1f%% cells over the core less macros with halos, %d misses, on %s" \
  [expr { $misses ? "MISS" : "ok" }] $utilization $planned $free_utilization $misses $odb_file]
exit [expr { $misses > 0 }]
