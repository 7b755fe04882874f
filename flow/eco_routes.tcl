# Routing completion after the repair round ('make eco'): the round's database LMM_ECO_IN,
# written as LMM_ECO_OUT. Six clock nets that the round made (the ring_clk root buffer's
# net and five delay-buffer nets) ended with pins and no wire in runs eco-2 and eco-3,
# although each had a global route before detailed routing. Each net with two or more
# pins and no wire is made anew as a signal net under the incremental global router, which
# routes such nets, then routed in detail with antenna repair; the stage fails while any
# such net is left.
source $::env(LMM_ROOT)/flow/eco_setup.tcl
set block [ord::get_db_block]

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
  source $::env(LMM_ROOT)/flow/route.tcl
  for {set round 1} {$round <= 2 && [llength $open] > 0} {incr round} {
    set open [lmm_global_routes $open]
    set unguided [lmm_unguided $open]
    if { [llength $unguided] > 0 } {
      error "no global route for [lmm_net_names $unguided]"
    }
    detailed_route -droute_end_iter 64 -verbose 1
    for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
      repair_antennas
      detailed_route -droute_end_iter 64 -verbose 1
    }
    set open [lmm_open_nets]
    puts "round $round: nets with pins and no wire: [llength $open] [lmm_net_names $open]"
  }
  if { [llength $open] > 0 } {
    error "[llength $open] nets left without a wire: [lmm_net_names $open]"
  }
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect
}
write_db $::env(LMM_ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(LMM_ECO_OUT)].sdc
