# Procedures of the repair round (repair.tcl) and of the electrical pass and routing completion
# after it (repair_routes.tcl), on the database ::block:
#  - lmm_snapshot records each cell's master and place and each net's pins;
#  - lmm_drive_buffers gives each net that a report of check types lists over the slew or
#    capacitance limit a buf_8 beside its driver that takes all of its loads;
#  - lmm_legalize places new and changed cells, with the cells that the snapshot saw
#    unchanged held in place;
#  - lmm_reroute_touched takes the wires off every net whose pins changed or that has a new,
#    moved or resized cell, and fails if such a net has no global route;
#  - lmm_detail_route routes in detail and repairs antennas in up to three rounds.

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

proc lmm_snapshot { } {
  set ::before_cells {}
  foreach inst [$::block getInsts] {
    dict set ::before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set ::before_nets {}
  foreach net [$::block getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} } {
      dict set ::before_nets [$net getName] [lmm_net_pins $net]
    }
  }
}

# NAME, or NAME_2, NAME_3 and so on where a cell of that name exists
proc lmm_free_name { name } {
  set free $name
  for {set n 2} {[$::block findInst $free] ne "NULL"} {incr n} {
    set free "${name}_$n"
  }
  return $free
}

# REPORT is written by report_check_types; a net is taken where a pin's slew or load is over
# the limit; PREFIX names the buffers; returns their count
proc lmm_drive_buffers { report prefix } {
  report_check_types -max_slew -max_capacitance -violators -format end -no_line_splits -digits 5 > $report
  set driven {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { ![regexp {\((VIOLATED|MET)\)} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+\((VIOLATED|MET)\)$} [string trim $line] \
           all pin_name limit value status] } {
      close $file
      error "unparsed line in $report: $line"
    }
    # the status decides: at two digits u_table_entry/u_macro/dout1[21] read 0.03 against
    # 0.03 though over its limit, and was left (run clean-5, 31.39 fF against 27.56 at
    # sign-off)
    if { $status ne "VIOLATED" } {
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
  set count 0
  dict for {net_name driver} $driven {
    set net [$::block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads $iterm
      }
    }
    lassign [$driver getAvgXY] found x y
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] \
      [lmm_free_name "${prefix}_[incr count]"]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set far [odb::dbNet_create $::block "[$buffer getName]_net"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $far
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far
    puts "drive buffer on $net_name ([llength $loads] loads) from [[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  global_connect
  return $count
}

# only new and changed cells are legalized, and the tie cells, which need a free site
# on each side (the padding) that a new neighbour could take
proc lmm_legalize { } {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $::before_cells $name]
         && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"
         && [dict get $::before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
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
}

# Spare cells keep the base's masters, for the respin. Repairs size spare flops up
# (sdfrtp_4 in clean-4), and the router then stopped on a spare flop's reset pin
# (DRT-1231, clean-5). A dont_touch stops hold repair on the scan paths from their Q
# (RSZ-3009), so any sized spare goes back to its master after the repairs.
proc lmm_restore_spares { } {
  set restored 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![string match spare_* $name] || ![dict exists $::before_cells $name] } {
      continue
    }
    set master [lindex [dict get $::before_cells $name] 0]
    if { [[$inst getMaster] getName] ne $master } {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  puts "spare cells back on their base masters: $restored"
}

proc lmm_reroute_touched { } {
  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if { [dict exists $::before_cells $name] && [dict get $::before_cells $name] eq $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [lmm_net_pins $net] } {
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
}

# The router can stop with DRT-1231 on a pin whose net the round left alone
# (spare_g394_flop0/RESET_B in run clean-5). Rerouting the nets of pins without a stored
# access point, and then those of every pin within 3 um of a changed cell, did not clear
# it, so the router's output is read and the nets of the pins that it names lose their
# wiring and are routed again.
proc lmm_route_with_access { } {
  for {set attempt 0} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch { detailed_route -droute_end_iter 64 -verbose 1 } message]
    set output [utl::redirectStringEnd]
    puts $output
    if { !$failed } {
      return
    }
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline \
      {DRT-1231\] Pin (\S+) does not have access point} $output] { set pin }]]
    if { $attempt >= 2 || [llength $pins] == 0 } {
      error "detailed route failed after $attempt reroutes of pins without access: $message"
    }
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr { $slash - 1 }]]]
      if { $inst eq "NULL" } {
        error "detailed route names pin $pin, whose cell is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      puts "net [$net getName] rerouted for pin $pin without access"
    }
  }
}

proc lmm_detail_route { } {
  lmm_route_with_access
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    lmm_route_with_access
  }
}

proc lmm_fill { } {
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect
}
