set ::spare_roles {
  nand2 sky130_fd_sc_hd__nand2_1
  nor2 sky130_fd_sc_hd__nor2_1
  inv0 sky130_fd_sc_hd__inv_1
  inv1 sky130_fd_sc_hd__inv_1
  mux2 sky130_fd_sc_hd__mux2_1
  flop0 sky130_fd_sc_hd__sdfrtp_1
  flop1 sky130_fd_sc_hd__sdfrtp_1
  tie sky130_fd_sc_hd__conb_1
}

proc spare_is_logic { inst } {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [string match "spare_*" [$inst getName]] } {
    return 0
  }
  return [expr { ![regexp {tapvpwrvgnd|decap|fill|__diode} [$master getName]] }]
}

proc spare_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# row segments by row index, and the hard blockages, for the legality test
proc spare_rows_init { block } {
  array unset ::spare_row_segments
  set ::spare_site_width 0
  set ::spare_row_height 0
  set ::spare_row_base ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $::spare_row_base == "" || [$box yMin] < $::spare_row_base } {
      set ::spare_row_base [$box yMin]
    }
    set ::spare_site_width [[$row getSite] getWidth]
    set ::spare_row_height [[$row getSite] getHeight]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr { ([$box yMin] - $::spare_row_base) / $::spare_row_height }]
    lappend ::spare_row_segments($index) [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set ::spare_blockages {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      lappend ::spare_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc spare_row_orient { index left right } {
  if { ![info exists ::spare_row_segments($index)] } {
    return ""
  }
  foreach segment $::spare_row_segments($index) {
    lassign $segment low high orient
    if { $left >= $low && $right <= $high } {
      return $orient
    }
  }
  return ""
}

# group layout: logic cells in the middle row, one flop in the row above and one below
proc spare_layout { db roles } {
  set layout {}
  set middle {}
  set width 0
  foreach { role master_name } $roles {
    set master [$db findMaster $master_name]
    if { [string match flop* $role] } {
      set offset [expr { $role == "flop0" ? 1 : -1 }]
      lappend layout [list $role $master $offset [expr { -[$master getWidth] / 2 }]]
    } else {
      lappend middle $role $master
      incr width [$master getWidth]
    }
  }
  set x [expr { -$width / 2 }]
  foreach { role master } $middle {
    lappend layout [list $role $master 0 $x]
    incr x [$master getWidth]
  }
  return $layout
}

# a group fits where each of its rows has a segment under it, clear of hard blockages;
# the middle row is the one holding y
proc spare_fits { layout x y } {
  set middle [expr { ($y - $::spare_row_base) / $::spare_row_height }]
  set row_low [expr { $middle + 1 }]
  set row_high [expr { $middle - 1 }]
  set group_left $x
  set group_right $x
  foreach cell $layout {
    lassign $cell role master offset cell_x
    set left [expr { $x + $cell_x - $::spare_site_width }]
    set right [expr { $left + [$master getWidth] + 2 * $::spare_site_width }]
    if { [spare_row_orient [expr { $middle + $offset }] $left $right] == "" } {
      return 0
    }
    set group_left [expr { min($group_left, $left) }]
    set group_right [expr { max($group_right, $right) }]
    set row_low [expr { min($row_low, $middle + $offset) }]
    set row_high [expr { max($row_high, $middle + $offset) }]
  }
  set bottom [expr { $::spare_row_base + $row_low * $::spare_row_height }]
  set top [expr { $::spare_row_base + ($row_high + 1) * $::spare_row_height }]
  foreach blockage $::spare_blockages {
    lassign $blockage bx0 by0 bx1 by1
    if { $group_right > $bx0 && $group_left < $bx1 && $top > $by0 && $bottom < $by1 } {
      return 0
    }
  }
  return 1
}

# one group centred on (x, y): inputs tied to its own conb LO, flops on the given clock and reset
proc spare_group_add { block layout prefix x y clock_net reset_net } {
  set middle [expr { ($y - $::spare_row_base) / $::spare_row_height }]
  set tie_net [odb::dbNet_create $block "${prefix}_lo"]
  set keep {}
  foreach cell $layout {
    lassign $cell role master offset cell_x
    set row [expr { $middle + $offset }]
    set left [expr { $x + $cell_x }]
    set left [expr { $left - ($left % $::spare_site_width) }]
    set inst [odb::dbInst_create $block $master "${prefix}_$role"]
    set orient [spare_row_orient $row $left [expr { $left + [$master getWidth] }]]
    if { $orient != "" } {
      $inst setOrient $orient
    }
    $inst setLocation $left [expr { $::spare_row_base + $row * $::spare_row_height }]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND" } {
        continue
      }
      set pin [$mterm getName]
      if { $role == "tie" && $pin == "LO" } {
        $iterm connect $tie_net
      } elseif { [string match flop* $role] && $pin == "CLK" } {
        $iterm connect $clock_net
      } elseif { [string match flop* $role] && $pin == "RESET_B" } {
        $iterm connect $reset_net
      } elseif { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
    if { ![string match flop* $role] } {
      lappend keep "${prefix}_$role"
    }
  }
  return $keep
}

# nearest place to (x, y) where the group fits, searched in rings of 5 um out to the limit
proc spare_fit_near { layout x y limit } {
  set step 5000
  set y [expr { $::spare_row_base + (($y - $::spare_row_base) / $::spare_row_height) * $::spare_row_height + $::spare_row_height / 2 }]
  set best ""
  set best_distance 0
  for { set ring 0 } { $ring * $step <= $limit && $best == "" } { incr ring } {
    for { set i -$ring } { $i <= $ring } { incr i } {
      for { set j -$ring } { $j <= $ring } { incr j } {
        if { max(abs($i), abs($j)) != $ring } {
          continue
        }
        set px [expr { $x + $i * $step }]
        set py [expr { $y + (($j * $step) / $::spare_row_height) * $::spare_row_height }]
        set distance [expr { hypot($px - $x, $py - $y) }]
        if { $distance <= $limit && ($best == "" || $distance < $best_distance) && [spare_fits $layout $px $py] } {
          set best [list $px $py]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# the point on a row nearest to (x, y), or (x, y) itself when it is on a row
proc spare_on_rows { x y } {
  set index [expr { ($y - $::spare_row_base) / $::spare_row_height }]
  if { [spare_row_orient $index $x $x] != "" } {
    return [list $x $y]
  }
  set best [list $x $y]
  set best_distance ""
  foreach index [array names ::spare_row_segments] {
    set row_y [expr { $::spare_row_base + $index * $::spare_row_height + $::spare_row_height / 2 }]
    foreach segment $::spare_row_segments($index) {
      lassign $segment low high
      set row_x [expr { min(max($x, $low + $::spare_site_width), $high - $::spare_site_width) }]
      set distance [expr { hypot($row_x - $x, $row_y - $y) }]
      if { $best_distance == "" || $distance < $best_distance } {
        set best [list $row_x $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}
