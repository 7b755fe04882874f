set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set half_y [expr { [ord::dbu_to_microns [$die yMax]] / 2.0 }]
set notch_y [expr { $half_y - ($core_ly - [ord::dbu_to_microns [$die yMin]]) }]

# channels, in um
set read_channel 100.0
set write_channel 60.0
set edge_channel 60.0
set halo $::env(LMM_MACRO_HALO)

# find each macro by its wrapper and master
proc find_macro { parent } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "BLOCK" && [regexp "^${parent}\[./\]" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "expected one macro under $parent, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# top edges sit 0.8 um above a multiple of 6.9 um, which routed where other offsets overflowed
proc top_on_grid { top direction } {
  set steps [expr { ($top - 0.8) / 6.9 }]
  set steps [expr { $direction == "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6) }]
  return [expr { round(($steps * 6.9 + 0.8) * 200.0) / 200.0 }]
}

proc snap_x { x origin } {
  set site [ord::dbu_to_microns [[lindex [[ord::get_db_block] getRows] 0] getSpacing]]
  return [expr { $origin + round(($x - $origin) / $site) * $site }]
}

proc put_macro { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  lassign [macro_size $inst] width height
  puts [format "macro %-28s %-34s %4s at (%8.2f %8.2f) to (%8.2f %8.2f)" [$inst getName] [[$inst getMaster] getName] \
    $orient $x $y [expr { $x + $width }] [expr { $y + $height }]]
}

# south row, west to east, read edges north
set row {u_table_seg u_table_entry u_table_exit u_bank_ind1}
set row_width 0.0
foreach parent $row {
  lassign [macro_size [find_macro $parent]] width height
  set row_width [expr { $row_width + $width }]
}
set spare_width [expr { $core_ux - $core_lx - $row_width - ([llength $row] + 1) * $edge_channel }]
if { $spare_width < 0 } {
  utl::error FLW 912 "south row does not fit: [format %.1f $spare_width] um short"
}
set gap [expr { $edge_channel + $spare_width / ([llength $row] + 1) }]
set x [expr { $core_lx + $gap }]
foreach parent $row {
  set inst [find_macro $parent]
  lassign [macro_size $inst] width height
  set top [top_on_grid [expr { $core_ly + $write_channel + $height }] up]
  set x [snap_x $x $core_lx]
  put_macro $inst $x [expr { $top - $height }] R0
  set row_x($parent) $x
  set row_top($parent) $top
  set x [expr { $x + $width + $gap }]
}

# thrust bank of slot 1 mirrored above its inductance bank, sharing the read channel
set inst [find_macro u_bank_thr1]
lassign [macro_size $inst] width height
set top [top_on_grid [expr { $row_top(u_bank_ind1) + $read_channel + $height }] up]
put_macro $inst $row_x(u_bank_ind1) [expr { $top - $height }] MX
if { $top + $write_channel > $notch_y } {
  utl::error FLW 913 "u_bank_thr1 leaves no write channel below the notch"
}

# northwest pair, read edges facing each other
set inst [find_macro u_bank_thr0]
lassign [macro_size $inst] width height
set x [snap_x [expr { $core_lx + $edge_channel }] $core_lx]
set top [top_on_grid [expr { $core_uy - $write_channel }] down]
set thr0_y [expr { $top - $height }]
put_macro $inst $x $thr0_y MX

set inst [find_macro u_bank_ind0]
lassign [macro_size $inst] width height
set top [top_on_grid [expr { $thr0_y - $read_channel }] down]
put_macro $inst $x [expr { $top - $height }] R0
if { $top - $height - $write_channel < $notch_y } {
  utl::error FLW 914 "u_bank_ind0 reaches into the south half"
}

# halos as hard blockages, so no cell or tap sits against a macro
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $halo]
  set blockage [odb::dbBlockage_create $block [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
}

# soft blockages over the channels between the south row macros
set south_row [lmap parent $row { find_macro $parent }]
for { set i 0 } { $i < [llength $south_row] - 1 } { incr i } {
  set west [[lindex $south_row $i] getBBox]
  set east [[lindex $south_row [expr { $i + 1 }]] getBBox]
  set margin [ord::microns_to_dbu $halo]
  set blockage [odb::dbBlockage_create $block [expr { [$west xMax] + $margin }] [expr { max([$west yMin], [$east yMin]) }] \
    [expr { [$east xMin] - $margin }] [expr { min([$west yMax], [$east yMax]) }]]
  $blockage setSoft
}
