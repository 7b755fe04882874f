# Repair round on the routed database ('make eco', variant eco):
#  - a buffer beside each clock port whose net runs far, each spare flip-flop clocked
#    from its nearest leaf, and a delay buffer for the registers on port paths that the
#    port clock scan (port_clocks.tcl, LMM_PORT_CLOCKS) lists as clocked too early;
#  - a buffer on each port that the chain stitching joined straight to a flip-flop;
#  - slew, capacitance, setup and hold at both corners in the flow mode, setup in shift
#    mode, then setup and hold again in the flow mode.
# Nets keep the parasitics extracted from the routed database (LMM_ECO_SPEF_MAX and _MIN)
# until a repair changes them; new and changed nets are then estimated from placement.
# The SDC of each mode is read on top of the last one, so that no net loses its extracted
# parasitics between the modes. Timing repair removes no buffer: on a database without
# global routes, the incremental router stops at a removed buffer's net (GRT-0703).
# Cells that no repair changed stay where they are, and only the nets whose pins changed
# or moved lose their wires.
source $::env(LMM_ROOT)/flow/eco_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc lmm_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc lmm_distance { inst x y } {
  lassign [$inst getLocation] ix iy
  expr { abs($ix - $x) + abs($iy - $y) }
}

# NAME, or NAME_2, NAME_3 and so on where a cell of that name exists
proc lmm_free_name { name } {
  set free $name
  for {set n 2} {[$::block findInst $free] ne "NULL"} {incr n} {
    set free "${name}_$n"
  }
  return $free
}

# a clock buffer of MASTER at X Y, fed from FROM, that drives LOADS on a net of its own
proc lmm_clock_buffer { name master x y from loads } {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $from
  return $buffer
}

lmm_read_mode func

set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    dict set before_nets [$net getName] [lmm_net_pins $net]
  }
}

# the incremental global router sees every edit from here on, so that each new or changed
# net gets a global route at the end; a net made before this point got none and stayed
# unrouted (run eco-3)
remove_fillers
source $::env(LMM_ROOT)/flow/route.tcl
global_route -start_incremental

# clock ports: the port's driver (buf_2 by the SDC) cannot drive a net that runs far to the
# root buffer, so a buffer beside the pin takes the root buffer and what else was there
set core [$block getCoreArea]
set port_roots 0
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found x y
    set far 0
    set loads {}
    foreach iterm [$net getITerms] {
      set far [expr { max($far, [lmm_distance [$iterm getInst] $x $y]) }]
      lappend loads $iterm
    }
    if { $far <= 300 * $dbu } {
      continue
    }
    set x [expr { min(max($x, [$core xMin]), [$core xMax] - 10 * $dbu) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax] - 10 * $dbu) }]
    lmm_clock_buffer [lmm_free_name "clkbuf_port_[$bterm getName]"] sky130_fd_sc_hd__clkbuf_16 $x $y $net $loads
    puts "clock port [$bterm getName]: root buffer beside the pin, loads were up to [expr { $far / $dbu }] um away"
    incr port_roots
  }
}

# registers on a level net of a clock tree (the tree builder hangs a few there) that lie
# more than 100 um from its buffer, and spare flip-flops more than 150 um from their leaf
# buffer, move to the nearest leaf buffer of the same tree: a long level-net branch broke
# the clock-pin slew limit (signoff-eco1, run eco-2)
set leaves {}
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] all tree] } {
    dict lappend leaves $tree $inst
  }
}
set registers_moved 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    continue
  }
  set driver "NULL"
  foreach iterm [[$clock_pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  set name [$driver getName]
  if { [regexp {^clkbuf_[0-9]+_[0-9]+_0_(.+)$} $name all tree] } {
    set limit 100
  } elseif { [string match "spare_g*_flop*" [$inst getName]]
             && [regexp {^clkbuf_leaf_[0-9]+_(.+)$} $name all tree] } {
    set limit 150
  } else {
    continue
  }
  if { [lmm_distance $driver $x $y] <= $limit * $dbu || ![dict exists $leaves $tree] } {
    continue
  }
  set nearest "NULL"
  foreach leaf [dict get $leaves $tree] {
    if { $nearest eq "NULL" || [lmm_distance $leaf $x $y] < [lmm_distance $nearest $x $y] } {
      set nearest $leaf
    }
  }
  if { $nearest eq $driver } {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [[$nearest findITerm X] getNet]
  puts "register clock: [$inst getName] from $name to [$nearest getName]"
  incr registers_moved
}
puts "clock port buffers: $port_roots, registers moved to a nearer leaf: $registers_moved"

# registers on port paths that the port clock scan listed: each group on one clock net
# gets a delay buffer at its centre
set early {}
set list [open $::env(LMM_PORT_CLOCKS)]
foreach name [split [string trim [read $list]] "\n"] {
  if { $name eq "" } {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins "$name/CLK"]]
  dict lappend early [[$iterm getNet] getName] $iterm
}
close $list
set delayed 0
dict for {net_name iterms} $early {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $iterms]
  lmm_clock_buffer [lmm_free_name "clkdly_port_[incr delayed]"] sky130_fd_sc_hd__clkbuf_4 \
    [expr { $sx / $n }] [expr { $sy / $n }] [$block findNet $net_name] $iterms
}
puts "port register groups on a delay buffer: $delayed"

# port buffers
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set logic {}
  foreach iterm [$net getITerms] {
    if { ![regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|diode)_[0-9]+$} [[[$iterm getInst] getMaster] getName]] } {
      lappend logic $iterm
    }
  }
  if { [llength $logic] == 0 } {
    continue
  }
  set name [lmm_free_name "port_buffer_[string map {[ _ ] _} [$bterm getName]]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "${name}_net"]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  incr port_buffers
}
puts "port buffers: $port_buffers"
global_connect


# parasitics: the extracted ones of the routed database, and placement estimates for the
# nets that the edits above made and for every net that a repair changes from here on.
# No cell or net may change between the estimate and the first repair (EST-0104).
estimate_parasitics -placement
read_spef -corner slow $::env(LMM_ECO_SPEF_MAX)
read_spef -corner fast $::env(LMM_ECO_SPEF_MIN)
puts "before repair, func mode:"
report_worst_slack -max
report_worst_slack -min
lmm_read_mode shift
puts "before repair, shift mode:"
report_worst_slack -max

lmm_read_mode flow
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end

# the setup margin in the flow mode covers the placement estimates of the repaired nets,
# which read 0.17 ns better than sign-off on the record enables (run eco-2)
repair_design -verbose
repair_design -verbose
repair_timing -setup -hold -setup_margin 0.25 -hold_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
lmm_read_mode shift
report_worst_slack -max
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal -verbose
report_worst_slack -max
lmm_read_mode flow
repair_timing -setup -hold -setup_margin 0.25 -hold_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
report_worst_slack -max
report_worst_slack -min
lmm_read_mode shift
report_worst_slack -max
report_worst_slack -min
lmm_read_mode flow

# repair_design leaves some nets over the slew or capacitance limit, among them drivers
# at their largest size and SRAM read-data pins (run eco-2): each such net gets a buf_8
# beside its driver that takes all of its loads. No repair follows these edits.
set violators [file rootname $::env(LMM_ECO_OUT)]_violators.rpt
report_check_types -max_slew -max_capacitance -violators -format end > $violators
set driven {}
set file [open $violators]
foreach line [split [read $file] "\n"] {
  if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line all pin_name] } {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set driven [$net getName] $iterm
    }
  }
}
close $file
set split_nets 0
dict for {net_name driver} $driven {
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  lassign [$driver getAvgXY] found x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] \
    [lmm_free_name "eco_drive_[incr split_nets]"]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set far [odb::dbNet_create $block "[$buffer getName]_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $far
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far
  puts "drive buffer on $net_name ([llength $loads] loads) from [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
global_connect
puts "nets over the slew or capacitance limit split by a buffer: $split_nets"

# only new and changed cells are legalized, and the tie cells, which need a free site
# on each side (the padding below) that a new neighbour could take
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
       && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"
       && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# wires of every net whose pins changed, or that has a new, moved or resized cell, are rebuilt
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before_cells $name] && [dict get $before_cells $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lmm_net_pins $net] } {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted: [dict size $touched]"
set unguided {}
dict for {name net} $touched {
  if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unguided $name
  }
}
if { [llength $unguided] > 0 } {
  error "[llength $unguided] nets to reroute have no global route: [lrange $unguided 0 9]"
}

detailed_route -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 1
}
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
write_db $::env(LMM_ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(LMM_ECO_OUT)].sdc
