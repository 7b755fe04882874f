set root $::env(LMM_ROOT)
set odb_file $::env(LMM_PLACED_ODB)
set misses 0
set skips 0

# open items: rows 'floorplan.ITEM reason' of signoff/pending
set pending [dict create]
set pending_file [file join $root signoff pending]
if { [file exists $pending_file] } {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^floorplan\.(\S+)\s+(.*)$} $line -> item reason] } {
      dict set pending $item $reason
    }
  }
  close $stream
}
set pending_used [dict create]

proc report { status item text } {
  if { $status == "MISS" && [dict exists $::pending $item] } {
    set status OPEN
    dict set ::pending_used $item 1
  }
  puts [format "%-4s %-22s %s" $status $item $text]
  if { $status == "MISS" } {
    incr ::misses
  } elseif { $status == "SKIP" } {
    incr ::skips
  }
}

proc judge { ok item text } {
  report [expr { $ok ? "OK" : "MISS" }] $item $text
}

if { ![file exists $odb_file] } {
  report MISS database "$odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um { value } {
  return [ord::dbu_to_microns $value]
}

# flow settings
set settings [dict create]
set config [open $root/flow/config.mk]
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

# outline: both polygons, their areas and their inner corners
proc polygon_points { polygon } {
  set vector [$polygon getPoints]
  set points {}
  for { set i 0 } { $i < [$vector size] } { incr i } {
    set point [$vector get $i]
    set xy [list [um [$point getX]] [um [$point getY]]]
    if { [llength $points] == 0 || $xy != [lindex $points 0] } {
      lappend points $xy
    }
  }
  return $points
}

proc inner_corner { points } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set lx [tcl::mathfunc::min {*}$xs]
  set ux [tcl::mathfunc::max {*}$xs]
  set ly [tcl::mathfunc::min {*}$ys]
  set uy [tcl::mathfunc::max {*}$ys]
  foreach point $points {
    lassign $point x y
    if { $x > $lx && $x < $ux && $y > $ly && $y < $uy } {
      return $point
    }
  }
  return {}
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_points [polygon_points [$block getDieAreaPolygon]]
set die_corner [inner_corner $die_points]
judge [expr { [llength $die_points] == 6 && $die_corner != {} }] outline "die has [llength $die_points] vertices, [format %.1f $die_width] x [format %.1f $die_height] um, inner corner at ($die_corner)"
if { $die_corner == {} } {
  set die_corner [list [expr { $die_width / 2.0 }] [expr { $die_height / 2.0 }]]
}
lassign $die_corner half_x half_y

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# the core's inner corner is where its rows end beside and below the notch
set notch_x $core_lx
set notch_y $core_ly
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [um [$box yMin]] >= $half_y } {
    set notch_x [expr { max($notch_x, [um [$box xMax]]) }]
  }
  if { [um [$box xMax]] > $half_x } {
    set notch_y [expr { max($notch_y, [um [$box yMax]]) }]
  }
}
set core_area [expr { ($core_ux - $core_lx) * ($core_uy - $core_ly) - ($core_ux - $notch_x) * ($core_uy - $notch_y) }]
judge [expr { $notch_x < $half_x && $notch_y < $half_y }] core [format "core (%.2f %.2f) to (%.2f %.2f), inner corner (%.2f %.2f), %.0f um2" \
  $core_lx $core_ly $core_ux $core_uy $notch_x $notch_y $core_area]

proc in_notch { box } {
  return [expr { [um [$box xMax]] > $::notch_x && [um [$box yMax]] > $::notch_y }]
}

# cells and macros
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set spare_area 0.0
set logic_area 0.0
set in_notch_count 0
set plain_flops {}
set scan_flops 0
set clock_gates 0
set macros {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  set box [$inst getBBox]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [in_notch $box] } {
    incr in_notch_count
  }
  if { [string match *tapvpwrvgnd* $name] } {
    set tap_area [expr { $tap_area + $area }]
    continue
  }
  if { [regexp {decap|__fill} $name] } {
    continue
  }
  if { [string match spare_r* [$inst getName]] } {
    set spare_area [expr { $spare_area + $area }]
    continue
  }
  if { [string match spare_g* [$inst getName]] } {
    set spare_area [expr { $spare_area + $area }]
    set group [lindex [split [$inst getName] _] 1]
    lappend spare_members($group) [$inst getName]
    lappend spare_points($group) [list [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2.0 }] [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2.0 }]]
    continue
  }
  set logic_area [expr { $logic_area + $area }]
  lappend logic [list [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2.0 }] [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2.0 }]]
  if { [regexp {__e?df[a-z]*_[0-9]+$} $name] } {
    lappend plain_flops [$inst getName]
  } elseif { [regexp {__s(e)?df[a-z]*_[0-9]+$} $name] } {
    incr scan_flops
  } elseif { [string match *sdlclkp* $name] } {
    incr clock_gates
  }
}

# utilization over the L-shaped core
set target [expr { 100.0 * [dict get $settings LMM_UTILIZATION] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
judge [expr { abs($utilization - $target) <= 3.0 }] utilization [format "%.1f%% (target %.0f +- 3): cells %.0f um2 (taps %.0f, spares %.0f), macros %.0f um2, core %.0f um2" \
  $utilization $target $cell_area $tap_area $spare_area $macro_area $core_area]
judge [expr { $in_notch_count == 0 }] notch "$in_notch_count cells in the notch"

# macros: place, orientation and channels
set planned {
  u_table_seg   R0
  u_table_entry R0
  u_table_exit  R0
  u_bank_ind1   R0
  u_bank_thr1   MX
  u_bank_ind0   R0
  u_bank_thr0   MX
}
set read_channel 100.0
set write_channel 60.0
set edge_channel 40.0
set between_channel 60.0

proc macro_parent { inst } {
  return [lindex [split [$inst getName] "/."] 0]
}

judge [expr { [llength $macros] == [llength $planned] / 2 }] macro_count "[llength $macros] macros"
foreach inst $macros {
  set parent [macro_parent $inst]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if { [dict exists $planned $parent] } {
    judge [expr { $orient == [dict get $planned $parent] }] orientation "$parent $orient, planned [dict get $planned $parent]"
  } else {
    report MISS orientation "$parent is not in the plan"
  }
  set inside [expr { [um [$box xMin]] >= $core_lx && [um [$box yMin]] >= $core_ly && [um [$box xMax]] <= $core_ux && [um [$box yMax]] <= $core_uy && ![in_notch $box] }]
  judge $inside macro_inside "$parent at ([format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]])"
  judge [expr { [lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] >= 0 }] macro_status "$parent [$inst getPlacementStatus]"

  # the read edge is north in R0 and south in MX
  set read_side [expr { $orient == "MX" ? "south" : "north" }]
  set write_side [expr { $orient == "MX" ? "north" : "south" }]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  foreach side {north south west east} {
    set need [expr { $side == $read_side ? $read_channel : ($side == $write_side ? $write_channel : $edge_channel) }]
    switch $side {
      north { set room [expr { ($ux > $notch_x ? $notch_y : $core_uy) - $uy }] }
      south { set room [expr { $ly - $core_ly }] }
      west { set room [expr { $lx - $core_lx }] }
      east { set room [expr { ($uy > $notch_y ? $notch_x : $core_ux) - $ux }] }
    }
    set limit "core edge"
    set room_need $need
    foreach other $macros {
      if { $other == $inst } {
        continue
      }
      set obox [$other getBBox]
      set olx [um [$obox xMin]]
      set oly [um [$obox yMin]]
      set oux [um [$obox xMax]]
      set ouy [um [$obox yMax]]
      set overlap_x [expr { $olx < $ux && $oux > $lx }]
      set overlap_y [expr { $oly < $uy && $ouy > $ly }]
      set gap ""
      if { $side == "north" && $overlap_x && $oly >= $uy } { set gap [expr { $oly - $uy }] }
      if { $side == "south" && $overlap_x && $ouy <= $ly } { set gap [expr { $ly - $ouy }] }
      if { $side == "west" && $overlap_y && $oux <= $lx } { set gap [expr { $lx - $oux }] }
      if { $side == "east" && $overlap_y && $olx >= $ux } { set gap [expr { $olx - $ux }] }
      if { $overlap_x && $overlap_y } { set gap -1.0 }
      if { $gap != "" && $gap < $room } {
        set room $gap
        set limit [macro_parent $other]
        set room_need [expr { max($need, $between_channel) }]
      }
    }
    judge [expr { $room >= $room_need - 0.005 }] channel "$parent $side [format %.1f $room] um to $limit, needs $room_need"
  }
}

# pins: side, layer and place
proc pin_side { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  set die [[ord::get_db_block] getDieArea]
  if { $ly <= [um [$die yMin]] + 0.01 } { return south }
  if { $lx <= [um [$die xMin]] + 0.01 } { return west }
  if { $ux >= [um [$die xMax]] - 0.01 } { return east }
  if { $uy >= [um [$die yMax]] - 0.01 } { return north }
  if { abs($uy - $::half_y) <= 0.01 && $lx >= $::half_x } { return notch_south }
  if { abs($ux - $::half_x) <= 0.01 && $ly >= $::half_y } { return notch_west }
  return none
}

set pin_rules {
  clk notch_south
  rst_n notch_south
  cnv_volt_* notch_south
  cnv_curr_* notch_west
  mech_* west
  ring_* south
  scan_* south
  test_mode south
}
set pin_misses {}
set pin_count 0
set max_layer [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set expected ""
  foreach { pattern side } $pin_rules {
    if { [string match $pattern $name] } {
      set expected $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    lappend pin_misses "$name unplaced"
    continue
  }
  set side [pin_side $bterm]
  set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
  if { $side != $expected } {
    lappend pin_misses "$name on $side, planned $expected"
  }
  if { [$layer getRoutingLevel] > $max_layer } {
    lappend pin_misses "$name on [$layer getName]"
  }
}
judge [expr { [llength $pin_misses] == 0 }] pin_sides "$pin_count pins, [llength $pin_misses] off their side or layer [lrange $pin_misses 0 4]"

# clock and reset by the inner corner, ring pins below the middle
foreach name {clk rst_n} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set distance [expr { [um [$box xMin]] - $half_x }]
  judge [expr { $distance >= 0 && $distance <= 100.0 }] pin_corner "$name [format %.1f $distance] um from the inner corner"
}
set ring_lx 1e9
set ring_ux -1e9
foreach bterm [$block getBTerms] {
  if { [regexp {^ring_(in|out)_} [$bterm getName]] } {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set ring_lx [expr { min($ring_lx, [um [$box xMin]]) }]
    set ring_ux [expr { max($ring_ux, [um [$box xMax]]) }]
  }
}
judge [expr { $ring_lx >= $half_x - $die_width / 6.0 && $ring_ux <= $half_x + $die_width / 6.0 }] pin_ring \
  [format "ring pins from %.1f to %.1f um, middle %.1f" $ring_lx $ring_ux $half_x]

# layers
judge [expr { [dict get $settings MIN_ROUTING_LAYER] == "met1" && [dict get $settings MAX_ROUTING_LAYER] == "met4" }] signal_layers \
  "signals [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
set high_wires 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    foreach shape [$wire getShapes] {
      if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_layer } {
        incr high_wires
      }
    }
  }
}
judge [expr { $high_wires == 0 }] signal_wires "$high_wires signal wire shapes above [dict get $settings MAX_ROUTING_LAYER]"
set supply_layers {}
set notch_straps 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] || [$shape getWireShapeType] == "DRCFILL" } {
        continue
      }
      lappend supply_layers [[$shape getTechLayer] getName]
      if { [um [$shape xMax]] > $half_x && [um [$shape yMax]] > $half_y } {
        incr notch_straps
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
judge [expr { [llength $supply_layers] > 0 && [llength [lsearch -all -inline -not -regexp $supply_layers {^met[145]$}]] == 0 }] supply_layers "grid on [join $supply_layers { }]"
judge [expr { $notch_straps == 0 }] notch_grid "$notch_straps grid shapes in the notch"

# scan
judge [expr { [llength $plain_flops] == 0 && $scan_flops > 0 }] scan_flops "$scan_flops scan flops, [llength $plain_flops] plain [lrange $plain_flops 0 2]"
judge [expr { $clock_gates > 0 }] clock_gates "$clock_gates sdlclkp clock gates"

# chains: traced from each scan_in port over SCD pins and buffers to its scan_out port
proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc clock_root { net } {
  if { [info exists ::clock_roots([$net getName])] } {
    return $::clock_roots([$net getName])
  }
  set root ""
  set driver [net_driver $net]
  if { [string match *dbBTerm $driver] } {
    set root [$driver getName]
  } elseif { $driver != "" } {
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        set root [clock_root [$input getNet]]
        break
      }
    }
  }
  set ::clock_roots([$net getName]) $root
  return $root
}

proc is_buffer { inst } {
  return [regexp {__(clk)?buf_|__dlygate|__clkdlybuf} [[$inst getMaster] getName]]
}

# scan inputs and the port reached from a net, through buffers only
proc chain_loads { net port_name depth } {
  set loads {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == $port_name } {
      lappend loads port
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SCD" } {
      lappend loads $inst
    } elseif { [$iterm isInputSignal] && [is_buffer $inst] && $depth < 8 } {
      set output [$inst findITerm X]
      if { [$output getNet] != "NULL" } {
        lappend loads {*}[chain_loads [$output getNet] $port_name [expr { $depth + 1 }]]
      }
    }
  }
  return $loads
}

set chained 0
set chain_misses {}
set chain_lines {}
set domain_count [dict create]
for { set chain 0 } { $chain < 20 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    lappend chain_misses "scan_in\[$chain\] has no net"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set last ""
  set ended 0
  while { $length <= 20000 } {
    set loads [chain_loads $net $out_name 0]
    if { [lsearch $loads port] >= 0 } {
      set ended 1
      break
    }
    if { [llength $loads] != 1 } {
      lappend chain_misses "chain $chain forks or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    set last [lindex $loads 0]
    incr length
    set clock_net [[$last findITerm CLK] getNet]
    lappend domains [expr { $clock_net == "NULL" ? "none" : [clock_root $clock_net] }]
    set output [$last findITerm Q]
    if { $output == "NULL" } {
      set output [$last findITerm Q_N]
    }
    set net [$output getNet]
    if { $net == "NULL" } {
      lappend chain_misses "chain $chain stops at [$last getName]"
      break
    }
  }
  set domains [lsort -unique $domains]
  incr chained $length
  dict incr domain_count [join $domains +]
  lappend chain_lines "$chain:$length:[join $domains +]"
  if { !$ended } {
    continue
  }
  if { $length > 600 } {
    lappend chain_misses "chain $chain has $length flops"
  }
  if { [llength $domains] != 1 } {
    lappend chain_misses "chain $chain mixes [join $domains { and }]"
  }
  if { $last != "" && [string match *stage1* [$last getName]] } {
    lappend chain_misses "chain $chain ends on [$last getName]"
  }
}
if { $chained == 0 } {
  report MISS scan_chains "no chain is stitched in this database"
} else {
  set planned_domains [expr { [dict exists $domain_count clk] && [dict get $domain_count clk] == 18 && [dict exists $domain_count ring_clk] && [dict get $domain_count ring_clk] == 2 }]
  judge [expr { [llength $chain_misses] == 0 && $chained == $scan_flops + 2 * [llength [array names spare_members]] && $planned_domains }] scan_chains \
    "$chained of [expr { $scan_flops + 2 * [llength [array names spare_members]] }] scan flops on chains ([join $chain_lines { }]) [lrange $chain_misses 0 3]"
}

# spare groups: makeup, coverage and share
set spare_radius [dict get $settings LMM_SPARE_RADIUS]
set groups [array names spare_members]
set incomplete 0
foreach group $groups {
  set roles [lsort [lmap member $spare_members($group) { lindex [split $member _] end }]]
  if { $roles != [lsort {nand2 nor2 inv0 inv1 mux2 flop0 flop1 tie}] } {
    incr incomplete
  }
}
judge [expr { [llength $groups] > 0 && $incomplete == 0 }] spare_groups "[llength $groups] groups, $incomplete incomplete"
foreach group $groups {
  set sx 0.0
  set sy 0.0
  foreach point $spare_points($group) {
    set sx [expr { $sx + [lindex $point 0] }]
    set sy [expr { $sy + [lindex $point 1] }]
  }
  set count [llength $spare_points($group)]
  set key "[expr { int($sx / $count / $spare_radius) }],[expr { int($sy / $count / $spare_radius) }]"
  lappend centres($key) [list [expr { $sx / $count }] [expr { $sy / $count }]]
}
set far 0
set worst 0.0
foreach point $logic {
  lassign $point x y
  set column [expr { int($x / $spare_radius) }]
  set row [expr { int($y / $spare_radius) }]
  set nearest 1e9
  for { set i -1 } { $i <= 1 } { incr i } {
    for { set j -1 } { $j <= 1 } { incr j } {
      set key "[expr { $column + $i }],[expr { $row + $j }]"
      if { [info exists centres($key)] } {
        foreach centre $centres($key) {
          set nearest [expr { min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1])) }]
        }
      }
    }
  }
  if { $nearest > $spare_radius } {
    incr far
  }
  if { $nearest < 1e9 } {
    set worst [expr { max($worst, $nearest) }]
  }
}
judge [expr { [llength $logic] > 0 && $far == 0 }] spare_coverage "$far of [llength $logic] logic cells beyond $spare_radius um of a group, farthest within reach [format %.1f $worst] um"
set share [expr { 100.0 * $spare_area / ($logic_area + $spare_area) }]
judge [expr { $share >= 2.0 && $share <= 4.0 }] spare_share [format "%.2f%% of cell area (%.0f of %.0f um2), planned 3" $share $spare_area [expr { $logic_area + $spare_area }]]

dict for {item reason} $pending {
  if { ![dict exists $pending_used $item] } {
    report MISS pending "floorplan.$item is listed as open but does not fail"
  }
}

puts "check_floorplan: $misses misses, [dict size $pending_used] open, $skips skipped, on $odb_file"
exit [expr { $misses > 0 }]
