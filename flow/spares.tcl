set block [ord::get_db_block]
set db [ord::get_db]
set radius [ord::microns_to_dbu $::env(LMM_SPARE_RADIUS)]

# groups are placed for a radius 6 um short of the limit, since legalization moves them
set reach [expr { $radius - [ord::microns_to_dbu 6.0] }]
set side [expr { int(floor($reach * sqrt(2.0))) }]

set group_cells {
  nand2 sky130_fd_sc_hd__nand2_1
  nor2 sky130_fd_sc_hd__nor2_1
  inv0 sky130_fd_sc_hd__inv_1
  inv1 sky130_fd_sc_hd__inv_1
  mux2 sky130_fd_sc_hd__mux2_1
  flop0 sky130_fd_sc_hd__sdfrtp_1
  flop1 sky130_fd_sc_hd__sdfrtp_1
  tie sky130_fd_sc_hd__conb_1
}

proc is_logic { inst } {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    return 0
  }
  return [expr { ![regexp {tapvpwrvgnd|decap|fill} [$master getName]] }]
}

# clock and synchronized reset for the spare flops
set clock_net [[$block findBTerm clk] getNet]
set reset_net ""
foreach inst [$block getInsts] {
  if { ![string match "u_rst_sync*" [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      foreach load [$net getITerms] {
        if { ![string match "u_rst_sync*" [[$load getInst] getName]] } {
          set reset_net $net
        }
      }
    }
  }
}
if { $reset_net == "" } {
  utl::error FLW 921 "no synchronized reset net found for the spare flops"
}
puts "spares: clock [$clock_net getName], reset [$reset_net getName]"

# logic cells, binned in squares that a group at the centre covers
set logic {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { [is_logic $inst] } {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend logic [list $x $y]
    set key "[expr { ($x - [$core xMin]) / $side }],[expr { ($y - [$core yMin]) / $side }]"
    lappend bins($key) [list $x $y]
  }
}

# one group per occupied square, at the logic cell nearest its centre
set sites {}
foreach key [lsort -dictionary [array names bins]] {
  lassign [split $key ,] column row
  set centre_x [expr { [$core xMin] + $column * $side + $side / 2 }]
  set centre_y [expr { [$core yMin] + $row * $side + $side / 2 }]
  set best ""
  set best_distance 0
  foreach point $bins($key) {
    lassign $point x y
    set distance [expr { hypot($x - $centre_x, $y - $centre_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $point
      set best_distance $distance
    }
  }
  lappend sites $best
}

# then a group on each cell still out of reach
proc add_site { site radius } {
  lassign $site x y
  lappend ::spare_lookup([expr { $x / $radius }],[expr { $y / $radius }]) $site
}

proc covered { x y radius } {
  set column [expr { $x / $radius }]
  set row [expr { $y / $radius }]
  for { set i -1 } { $i <= 1 } { incr i } {
    for { set j -1 } { $j <= 1 } { incr j } {
      set key "[expr { $column + $i }],[expr { $row + $j }]"
      if { [info exists ::spare_lookup($key)] } {
        foreach site $::spare_lookup($key) {
          lassign $site sx sy
          if { hypot($x - $sx, $y - $sy) <= $radius } {
            return 1
          }
        }
      }
    }
  }
  return 0
}

array unset ::spare_lookup
foreach site $sites {
  add_site $site $reach
}
set squares [llength $sites]
foreach point $logic {
  lassign $point x y
  if { ![covered $x $y $reach] } {
    lappend sites $point
    add_site $point $reach
  }
}
puts "spares: [llength $sites] groups, [expr { [llength $sites] - $squares }] of them for cells out of reach"

# make the groups, inputs tied low, flops on the ungated clock
set group 0
set spare_cells {}
foreach site $sites {
  lassign $site x y
  set prefix [format "spare_g%03d" $group]
  set tie_net [odb::dbNet_create $block "${prefix}_lo"]
  set offset 0
  foreach { role master_name } $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_$role"]
    $inst setLocation [expr { $x + $offset }] $y
    $inst setPlacementStatus PLACED
    set offset [expr { $offset + [$master getWidth] }]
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
      lappend spare_cells "${prefix}_$role"
    }
  }
  incr group
}
global_connect

# the tree builder needs the flops free, the rest stays as built
set_dont_touch [get_cells $spare_cells]

puts [format "spares: %d groups for %d logic cells within %.0f um" $group [llength $logic] [ord::dbu_to_microns $radius]]
