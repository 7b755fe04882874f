set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set half_x [expr { $width / 2.0 }]
set half_y [expr { $height / 2.0 }]
set tech [ord::get_db_tech]

proc bterm_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc track_snap { layer_name axis value } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if { $axis == "x" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [ord::microns_to_dbu $value]
  return [ord::dbu_to_microns [expr { $origin + round(double($dbu - $origin) / $step) * $step }]]
}

# spread pins evenly along an edge, from start to end
# horizontal edges take met2 pins and vertical edges met3 pins
proc place_row { names edge edge_at start end } {
  set count [llength $names]
  if { $count == 0 } {
    utl::error FLW 901 "no pins for edge $edge"
  }
  set step [expr { $count > 1 ? ($end - $start) / ($count - 1.0) : 0.0 }]
  set depth 1.2
  set position $start
  foreach name $names {
    if { $edge == "south" || $edge == "notch_south" } {
      set x [track_snap met2 x $position]
      set y [expr { $edge == "south" ? $edge_at + $depth / 2.0 : $edge_at - $depth / 2.0 }]
      place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size [list 0.28 $depth]
    } else {
      set y [track_snap met3 y $position]
      set x [expr { $edge == "west" ? $edge_at + $depth / 2.0 : $edge_at - $depth / 2.0 }]
      place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size [list $depth 0.3]
    }
    set position [expr { $position + $step }]
  }
}

# clock and reset at the inner corner, then the voltage bus along the notch's south edge
set corner_gap 20.0
place_row {clk rst_n} notch_south $half_y [expr { $half_x + $corner_gap }] [expr { $half_x + $corner_gap + 4.6 }]
set volt [concat {cnv_volt_valid cnv_volt_ready} [bterm_names cnv_volt_data*]]
place_row $volt notch_south $half_y [expr { $half_x + 2.0 * $corner_gap }] [expr { $width - $corner_gap }]

# current bus along the notch's west edge, from the inner corner up
set curr [concat {cnv_curr_valid cnv_curr_ready} [bterm_names cnv_curr_data*]]
place_row $curr notch_west $half_x [expr { $half_y + $corner_gap }] [expr { $height - $corner_gap }]

# mechanical model on the west edge, beside the tracker
set mech [concat {mech_state_valid mech_state_ready} [bterm_names mech_state_pos*] [bterm_names mech_state_vel*] \
  {mech_thrust_valid mech_thrust_ready} [bterm_names mech_thrust_data*]]
place_row $mech west 0.0 [expr { $corner_gap * 3.0 }] [expr { $half_y }]

# ring below the middle of the south edge, with its clock and reset to the east
set pin_pitch 2.76
set ring [concat {ring_in_valid ring_in_ready} [bterm_names ring_in_data*] {ring_out_valid ring_out_ready} [bterm_names ring_out_data*]]
set ring_span [expr { ([llength $ring] - 1) * $pin_pitch }]
set ring_start [expr { $half_x - $ring_span / 2.0 }]
place_row $ring south 0.0 $ring_start [expr { $ring_start + $ring_span }]
set ring_end [expr { $ring_start + $ring_span }]
place_row {ring_clk ring_rst_n} south 0.0 [expr { $ring_end + 4.0 * $pin_pitch }] [expr { $ring_end + 5.0 * $pin_pitch }]

# test pins west of the ring
set test [concat {scan_en test_mode} [bterm_names scan_in*] [bterm_names scan_out*]]
set test_end [expr { $ring_start - 4.0 * $pin_pitch }]
place_row $test south 0.0 [expr { $test_end - ([llength $test] - 1) * $pin_pitch }] $test_end

# every port must have a place
foreach bterm [$block getBTerms] {
  set status [$bterm getFirstPinPlacementStatus]
  if { $status == "NONE" || $status == "UNPLACED" } {
    utl::error FLW 902 "port [$bterm getName] has no pin side"
  }
}
