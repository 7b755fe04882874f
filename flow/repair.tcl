# Repair round on the routed database ('make repair', variant repair):
#  - a buffer beside each clock port whose net runs far, each spare flip-flop clocked
#    from its nearest leaf, and a delay buffer for the registers on port paths that the
#    port clock scan (port_clocks.tcl, LMM_PORT_CLOCKS) lists as clocked too early;
#  - a buffer on each port that the chain stitching joined straight to a flip-flop;
#  - slew, capacitance, setup and hold at both corners in the flow mode, setup in shift
#    mode, then setup and hold again in the flow mode.
# Nets keep the parasitics extracted from the routed database (LMM_STA_SPEF_MAX and _MIN)
# until a repair changes them; new and changed nets are then estimated from placement.
# The SDC of each mode is read on top of the last one, so that no net loses its extracted
# parasitics between the modes. Timing repair removes no buffer: on a database without
# global routes, the incremental router stops at a removed buffer's net (GRT-0703).
# Cells that no repair changed stay where they are, and only the nets whose pins changed
# or moved lose their wires.
source $::env(LMM_ROOT)/flow/sta_setup.tcl
source $::env(LMM_ROOT)/flow/repair_lib.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc lmm_distance { inst x y } {
  lassign [$inst getLocation] ix iy
  expr { abs($ix - $x) + abs($iy - $y) }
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

lmm_snapshot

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

# registers on a trunk net (one that also feeds leaf buffers) move to the nearest leaf
# buffer of their tree, whatever the distance: the earlier rule of 100 um missed the
# trunk nets' names and left five clock pins over the slew limit and one port register
# 0.59 ns early (run clean-5)
source $::env(LMM_ROOT)/flow/trunk_registers.tcl
set trunk_moved [lmm_trunk_registers_to_leaves]

# registers on a level net of a clock tree that feeds no leaf buffer and lie more than
# 100 um from its buffer, and spare flip-flops more than 150 um from their leaf buffer,
# move to the nearest leaf buffer of the same tree: a long level-net branch broke the
# clock-pin slew limit (signoff-eco1, run eco-2)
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
  if { [regexp {^clkbuf_[0-9]+_[0-9]+_(?:[0-9]+|_f)_(.+)$} $name all tree] } {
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
# gets a delay buffer at its centre; a register that left a trunk net above is clocked a
# level later than the scan read, so it gets none
set early {}
set list [open $::env(LMM_PORT_CLOCKS)]
foreach name [split [string trim [read $list]] "\n"] {
  if { $name eq "" } {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins "$name/CLK"]]
  if { [[$iterm getInst] getName] in $trunk_moved } {
    puts "port register $name left a trunk net: no delay buffer"
    continue
  }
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
read_spef -corner slow $::env(LMM_STA_SPEF_MAX)
read_spef -corner fast $::env(LMM_STA_SPEF_MIN)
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
# which read 0.17 ns better than sign-off on the record enables (run eco-2). The slew and
# capacitance margins cover the same estimates and the antenna diodes that the round adds
# after the repair: without them, sign-off read 205 pins over the slew limit, 189 of them
# diodes on nets that the round had estimated under it (signoff-clean); with them, 29 pins
# on three nets (run eco-5)
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_design -slew_margin 20 -cap_margin 20 -verbose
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
set split_nets [lmm_drive_buffers [file rootname $::env(LMM_REPAIR_OUT)]_violators.rpt repair_drive]
puts "nets over the slew or capacitance limit split by a buffer: $split_nets"

lmm_restore_spares
lmm_legalize
global_route -end_incremental
lmm_reroute_touched
lmm_detail_route
lmm_fill
write_db $::env(LMM_REPAIR_OUT)
write_sdc -no_timestamp [file rootname $::env(LMM_REPAIR_OUT)].sdc
