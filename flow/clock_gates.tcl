# The tree builder puts the clock gates on a short tree of their own, so gated registers
# were clocked up to 0.9 ns ahead of free ones at the slow corner. Delay buffers go in
# front of each gate until its registers' mean arrival is near that of the free registers.
set block [ord::get_db_block]
set delay_cell sky130_fd_sc_hd__clkbuf_2

# the gate a clock net lies behind, found by walking up the tree; empty for the free tree
proc lmm_clock_source { net } {
  global lmm_net_gate
  set name [$net getName]
  if { [info exists lmm_net_gate($name)] } {
    return $lmm_net_gate($name)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4" } {
      set gate [$inst getName]
    } else {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          set gate [lmm_clock_source [$input getNet]]
        }
      }
    }
  }
  set lmm_net_gate($name) $gate
  return $gate
}

proc lmm_mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# registers behind each gate, and the free ones
set gates {}
set free {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set gate [lmm_clock_source [[sta::sta_to_db_pin $pin] getNet]]
  if { $gate eq "" } {
    lappend free $name
  } else {
    dict lappend gates $gate $name
  }
}
dict for {gate sinks} $gates {
  puts "$gate: [llength $sinks] registers"
}
puts "free: [llength $free] registers"

# one delay buffer a round for each gate that is short by more than half a buffer's delay
set step 0.30
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set target [lmm_mean_arrival $free]
  set inserted 0
  dict for {gate sinks} $gates {
    set mean [lmm_mean_arrival $sinks]
    puts [format "round %d: %s mean %.3f against free %.3f" $round $gate $mean $target]
    if { $target - $mean < $step / 2 } {
      continue
    }
    set gate_inst [$block findInst $gate]
    set clock_pin [$gate_inst findITerm CLK]
    set feed [$clock_pin getNet]
    set name "clkdly_[string map {/ _ . _ \\ {} [ _ ] _} $gate]_$round"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] $name]
    $buffer setLocation {*}[$gate_inst getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $feed
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
}
global_connect
