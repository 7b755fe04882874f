# Capture registers beside their SRAM read pins, fixed before global placement.
#
# Each port's read data comes from the falling edge and is captured at the next rising
# edge, half a cycle later. Left to the placer, the capture registers follow their
# consumers: those of u_bank_thr0's port 0 sat 2.1 mm from the pins, on the far side of
# the macro, and missed setup by 0.71 ns behind thirteen repeaters. Beside the pins the
# half cycle carries only the pin's own wire, and the run to the consumers moves into the
# full cycle after the register.
#
# The ports placed here are those whose consumers have that cycle to spare:
# - port 0 of every macro, read by the ring: 5.0 to 6.3 ns of slack from the capture
#   register onwards at the slow corner;
# - port 1 of the three table SRAMs, read by the interpolator across the south channel:
#   1.8 ns or more, with registers already within 400 um of the pins.
# Port 1 of the four banks feeds the interpolator's products with 0.2 to 1.6 ns of slack
# and stays with its consumers.
set read_register_ports {
  u_bank_ind0 0  u_bank_ind1 0  u_bank_thr0 0  u_bank_thr1 0
  u_table_entry 0  u_table_exit 0  u_table_seg 0
  u_table_entry 1  u_table_exit 1  u_table_seg 1
}
# distance from the macro edge to the first row of registers, outside the 10 um halo
set read_register_gap 12.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows by their lower edge, and the occupied spans of each row (taps, macros' halos
# excluded by the gap, registers placed so far)
set ::row_of [dict create]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict set ::row_of [lindex $origin 1] $row
}
set ::occupied [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# the lowest free x at or after x (and the highest at or before it) for a cell of
# width w in the row at y; returns the nearer of the two
proc lmm_free_x { y x w } {
  set spans {}
  if { [dict exists $::occupied $y] } {
    set spans [lsort -integer -index 0 [dict get $::occupied $y]]
  }
  set row [dict get $::row_of $y]
  set site [[$row getSite] getWidth]
  set lo [lindex [$row getOrigin] 0]
  set hi [expr { $lo + [$row getSiteCount] * $site }]
  set best ""
  foreach dir {1 -1} {
    set cx [expr { $lo + (($x - $lo) / $site) * $site }]
    for { set step 0 } { $step < 400 } { incr step } {
      if { $cx < $lo || $cx + $w > $hi } {
        break
      }
      set clash ""
      foreach span $spans {
        if { [lindex $span 0] < $cx + $w && [lindex $span 1] > $cx } {
          set clash $span
          break
        }
      }
      if { $clash eq "" } {
        if { $best eq "" || abs($cx - $x) < abs($best - $x) } {
          set best $cx
        }
        break
      }
      if { $dir > 0 } {
        set cx [expr { $lo + int(ceil(double([lindex $clash 1] - $lo) / $site)) * $site }]
      } else {
        set cx [expr { $lo + int(floor(double([lindex $clash 0] - $w - $lo) / $site)) * $site }]
      }
    }
  }
  return $best
}

set ::lmm_read_registers {}
set fixed 0
set farthest 0.0
foreach { bank port } $read_register_ports {
  set macro [$block findInst "$bank/u_macro"]
  if { $macro eq "NULL" } {
    utl::error FLW 920 "no macro $bank/u_macro"
  }
  set macro_box [$macro getBBox]
  set pins {}
  for { set bit 0 } { $bit < 32 } { incr bit } {
    set pin [$macro findITerm "dout${port}\[$bit\]"]
    set reg [$block findInst "$bank/p${port}_rdata\\\[$bit\\\]\$_DFFE_PP_"]
    if { $pin eq "NULL" || $reg eq "NULL" } {
      utl::error FLW 921 "$bank port $port bit $bit: pin or capture register missing"
    }
    lappend pins [list $bit $pin $reg]
  }
  # which edge the pins face, and the rows beyond the gap on that side
  set first_box [[lindex [lindex $pins 0] 1] getBBox]
  set pin_y [expr { ([$first_box yMin] + [$first_box yMax]) / 2 }]
  set facing_down [expr { $pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y }]
  set gap [expr { round($read_register_gap * $dbu) }]
  set rows_y [lsort -integer [dict keys $::row_of]]
  set height [[[lindex [dict values $::row_of] 0] getSite] getHeight]
  set candidates {}
  foreach y $rows_y {
    if { $facing_down && $y + $height <= [$macro_box yMin] - $gap } {
      set candidates [linsert $candidates 0 $y]
    } elseif { !$facing_down && $y >= [$macro_box yMax] + $gap } {
      lappend candidates $y
    }
  }
  # rows nearest the edge first; enough rows that neighbours in a row are a cell apart
  set width [[[lindex [lindex $pins 0] 2] getMaster] getWidth]
  set pitch [expr { abs(([[[lindex [lindex $pins 1] 1] getBBox] xMin]) - [$first_box xMin]) }]
  set row_count [expr { max(1, int(ceil(double($width) / max($pitch, 1)))) }]
  foreach entry $pins {
    lassign $entry bit pin reg
    set pin_box [$pin getBBox]
    set px [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set placed 0
    for { set r [expr { $bit % $row_count }] } { $r < [llength $candidates] } { incr r $row_count } {
      set y [lindex $candidates $r]
      set x [lmm_free_x $y [expr { $px - $width / 2 }] $width]
      if { $x eq "" || abs($x + $width / 2 - $px) > 40 * $dbu } {
        continue
      }
      set row [dict get $::row_of $y]
      $reg setOrient [$row getOrient]
      $reg setLocation $x $y
      $reg setPlacementStatus FIRM
      lappend ::lmm_read_registers $reg
      dict lappend ::occupied $y [list $x [expr { $x + $width }]]
      set distance [expr { (abs($x + $width / 2 - $px) + abs($y - $pin_y)) / double($dbu) }]
      set farthest [expr { max($farthest, $distance) }]
      set placed 1
      incr fixed
      break
    }
    if { !$placed } {
      utl::error FLW 922 "no free site for [$reg getName] near its pin"
    }
  }
}
puts [format "capture registers fixed beside their read pins: %d, farthest %.1f um" $fixed $farthest]
