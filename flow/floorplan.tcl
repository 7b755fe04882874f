# outline from the planned areas and the macro masters
set block [ord::get_db_block]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
}
set cell_area [expr { $::env(LMM_CELL_AREA) * (1.0 + $::env(LMM_SPARE_SHARE)) + $::env(LMM_TAP_AREA) }]
set core_area [expr { ($cell_area + $macro_area) / $::env(LMM_UTILIZATION) }]

# the core is the bounding box less its northeast quarter, inset by the margin
set margin $::env(LMM_CORE_MARGIN)
set side [expr { (4.0 * $margin + sqrt(4.0 * $margin * $margin + 3.0 * $core_area)) / 1.5 }]
set side [expr { 10.0 * ceil($side / 10.0) }]
set half [expr { $side / 2.0 }]
puts [format "floorplan: macros %.0f um2, cells with taps and spares %.0f um2, core %.0f um2, bounding box %.0f um" \
  $macro_area $cell_area $core_area $side]

# core corners on the row and site grid, so that no row crosses the notch's edge
set site ""
foreach lib [[ord::get_db] getLibs] {
  if { [set found [$lib findSite $::env(PLACE_SITE)]] != "NULL" } {
    set site $found
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
proc grid_up { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}
proc grid_down { value step } {
  return [expr { floor($value / $step + 1e-9) * $step }]
}
set core_lx [grid_up $margin $site_width]
set core_ly [grid_up $margin $row_height]
set core_ux [grid_down [expr { $side - $margin }] $site_width]
set core_uy [grid_down [expr { $side - $margin }] $row_height]
set notch_x [grid_down [expr { $half - $margin }] $site_width]
set notch_y [grid_down [expr { $half - $margin }] $row_height]

set ::env(DIE_AREA) [list 0 0 $side 0 $side $half $half $half $half $side 0 $side]
set ::env(CORE_AREA) [lmap value [list $core_lx $core_ly $core_ux $core_ly $core_ux $notch_y $notch_x $notch_y $notch_x $core_uy $core_lx $core_uy] {
  format %.3f $value
}]
puts "floorplan: die $::env(DIE_AREA)"
puts "floorplan: core $::env(CORE_AREA)"
