# Electrical pass and routing completion after the repair round ('make repair'): the round's
# database LMM_STA_IN, with its extracted parasitics LMM_STA_SPEF_MAX and _MIN, written as
# LMM_REPAIR_OUT.
#
# Electrical pass: the round judges the nets that it makes by placement estimates, and adds
# antenna diodes after its repairs. Here the routed and extracted database is repaired for
# slew and capacitance with a margin of 10%, and only the new and changed cells and nets are
# placed and routed. A buffer beside the driver of each net within 5% of a limit served here
# once, and broke the capacitance limit of a small driver (run eco-6), so it was dropped.
#
# Hold pass: after the port skew moves (port_skew.tcl), hold is repaired with the repair
# round's margin of 0.05 ns, which touches only the paths that this stage changed. The nets
# whose pins changed get placement estimates first, since the SPEF read before the change
# gives a new pin no wire.
#
# Routing completion: six clock nets that the round made (the ring_clk root buffer's net and
# five delay-buffer nets) ended with pins and no wire in runs eco-2 and eco-3, although each
# had a global route before detailed routing. Each net with two or more pins and no wire is
# made anew as a signal net under the incremental global router, which routes such nets,
# then routed in detail with antenna repair; the stage fails while any such net is left.
source $::env(LMM_ROOT)/flow/sta_setup.tcl
source $::env(LMM_ROOT)/flow/repair_lib.tcl
set block [ord::get_db_block]

lmm_read_mode flow
lmm_snapshot
remove_fillers
source $::env(LMM_ROOT)/flow/route.tcl
global_route -start_incremental

# Antenna diodes on an input port's net stay there when the repair round puts a buffer
# beside the pin, so that the port's driver still sees the whole run and its diodes
# (test_mode in run clean-6: 21 diodes, 1.661 ns against 1.5 at ss_100C_1v60). They go to
# the buffer's output, which now carries the run.
set diodes_moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set port_buffer "NULL"
  set diodes {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if { [string match port_buffer_* $name] } {
      set port_buffer [$iterm getInst]
    } elseif { [string match *__diode_* [[[$iterm getInst] getMaster] getName]] } {
      lappend diodes $iterm
    }
  }
  if { $port_buffer eq "NULL" || [llength $diodes] == 0 } {
    continue
  }
  set inner [[$port_buffer findITerm X] getNet]
  foreach iterm $diodes {
    $iterm disconnect
    $iterm connect $inner
  }
  # the buf_2 then drives the run and its diodes (1.711 ns in run clean-7), and the
  # electrical pass below reads that net with its old, shorter parasitics
  $port_buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  puts "port [$bterm getName]: [llength $diodes] antenna diodes moved to [$inner getName], its buffer now buf_8"
  incr diodes_moved [llength $diodes]
}
puts "antenna diodes moved off port nets: $diodes_moved"

# no cell or net may change between the estimate and the repair (EST-0104)
estimate_parasitics -placement
read_spef -corner slow $::env(LMM_STA_SPEF_MAX)
read_spef -corner fast $::env(LMM_STA_SPEF_MIN)
puts "before the electrical pass:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end -no_line_splits
repair_design -slew_margin 10 -cap_margin 10 -verbose
puts "after the electrical pass:"
report_worst_slack -max
report_worst_slack -min
lmm_read_mode shift
report_worst_slack -max
report_worst_slack -min
lmm_read_mode func
source $::env(LMM_ROOT)/flow/port_skew.tcl
lmm_read_mode flow

# Names of the nets that the snapshot saw with other pins than they have now
proc lmm_changed_nets { } {
  set changed {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if { [dict exists $::before_nets $name] && [dict get $::before_nets $name] ne [lmm_net_pins $net] } {
      lappend changed $name
    }
  }
  return $changed
}

# SPEF IN written to OUT without the D_NET sections of the nets NAMES; the SPEF maps names to
# numbers, and a name is compared with its backslashes taken off. Returns the count dropped.
proc lmm_spef_without { in out names } {
  set wanted {}
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }
  set ids {}
  set dropped 0
  set skip 0
  set source [open $in]
  set sink [open $out w]
  while { [gets $source line] >= 0 } {
    if { [regexp {^(\*[0-9]+) (\S+)$} $line all id name] && [dict exists $wanted [string map {\\ {}} $name]] } {
      dict set ids $id 1
    } elseif { [regexp {^\*D_NET (\S+) } $line all id] } {
      set skip [dict exists $ids $id]
      incr dropped $skip
    }
    if { !$skip } {
      puts $sink $line
    }
    if { $skip && $line eq "*END" } {
      set skip 0
    }
  }
  close $source
  close $sink
  return $dropped
}

# Nets whose pins changed keep the parasitics of their old pins when the extracted SPEF was read
# before the change, and a pin added to such a net gets no wire: in run clean-12 a port register
# moved to clkbuf_leaf_379_clk_regs was clocked 0.06 ns early at ff_n40C_1v95 by that, and its
# scan input missed hold by 0.011 ns at sign-off after the hold pass had left it at +0.056. Those
# nets get placement estimates here, every other net the SPEF pair MAX and MIN again, written
# without the changed nets into DIR.
proc lmm_reread_parasitics { max min dir } {
  set changed [lmm_changed_nets]
  set dropped 0
  foreach corner {slow fast} spef [list $max $min] {
    set filtered [file join $dir [file rootname [file tail $spef]]_unchanged.spef]
    set dropped [lmm_spef_without $spef $filtered $changed]
    set ::lmm_filtered_$corner $filtered
  }
  puts "nets with changed pins: [llength $changed], left out of the SPEF: $dropped"
  estimate_parasitics -placement
  read_spef -corner slow $::lmm_filtered_slow
  read_spef -corner fast $::lmm_filtered_fast
  file delete $::lmm_filtered_slow $::lmm_filtered_fast
}

# the nets that the electrical pass and the moves changed are estimated, the rest extracted
lmm_reread_parasitics $::env(LMM_STA_SPEF_MAX) $::env(LMM_STA_SPEF_MIN) [file dirname $::env(LMM_REPAIR_OUT)]

# Hold on the paths that the moves and the electrical pass changed, with the repair round's
# margin: a spare group's flip-flop pair moved to an earlier leaf and its chain hop to the
# next group (spare_g127_flop1 to spare_g380_flop0/SCD) missed hold by 0.001 ns at
# ff_n40C_1v95 in run clean-8. Paths that the round left above the margin are not touched.
puts "before the hold pass:"
report_worst_slack -min
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -verbose
puts "after the hold pass:"
report_worst_slack -max
report_worst_slack -min
lmm_read_mode shift
report_worst_slack -max
report_worst_slack -min
lmm_read_mode flow
lmm_restore_spares
lmm_legalize
global_route -end_incremental
lmm_reroute_touched
lmm_detail_route
lmm_fill

proc lmm_open_nets { } {
  set open {}
  foreach net [$::block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
      lappend open $net
    }
  }
  return $open
}

proc lmm_net_names { nets } {
  lmap net $nets { $net getName }
}

proc lmm_unguided { nets } {
  set unguided {}
  foreach net $nets {
    if { [llength [$net getGuides]] == 0 } {
      lappend unguided $net
    }
  }
  return $unguided
}

# each net is made anew as a signal net and takes all of the old one's pins, so that the
# incremental global router routes it as it routes the repair round's new signal nets
proc lmm_global_routes { nets } {
  global_route -start_incremental
  set made {}
  foreach net $nets {
    set name [$net getName]
    set iterms [$net getITerms]
    $net rename "${name}_old"
    set new [odb::dbNet_create $::block $name]
    $new setSigType SIGNAL
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $new
    }
    odb::dbNet_destroy $net
    lappend made $new
  }
  global_route -end_incremental
  return $made
}

set open [lmm_open_nets]
puts "nets with pins and no wire: [llength $open] [lmm_net_names $open]"
if { [llength $open] > 0 } {
  remove_fillers
  for {set round 1} {$round <= 2 && [llength $open] > 0} {incr round} {
    set open [lmm_global_routes $open]
    set unguided [lmm_unguided $open]
    if { [llength $unguided] > 0 } {
      error "no global route for [lmm_net_names $unguided]"
    }
    lmm_detail_route
    set open [lmm_open_nets]
    puts "round $round: nets with pins and no wire: [llength $open] [lmm_net_names $open]"
  }
  if { [llength $open] > 0 } {
    error "[llength $open] nets left without a wire: [lmm_net_names $open]"
  }
  lmm_fill
}
write_db $::env(LMM_REPAIR_OUT)
write_sdc -no_timestamp [file rootname $::env(LMM_REPAIR_OUT)].sdc
