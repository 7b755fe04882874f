# Procedures of the metal-only respin (respin_flag.tcl, respin_clamp.tcl, respin_route.tcl)
# on the database ::block. A change takes free spare cells only, and writes the names of the
# nets whose pins it changed, so that the routing step routes those alone.

proc respin_read { } {
  read_db $::env(LMM_RESPIN_IN)
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set ::respin_used {}
  set ::respin_touched {}
  set ::respin_cells {}
  set ::respin_spares {}
  foreach inst [$::block getInsts] {
    dict set ::respin_cells [$inst getName] [respin_cell_state $inst]
    if { [respin_group $inst] ne {} } {
      lappend ::respin_spares $inst
    }
  }
  set ::respin_pins {}
  foreach net [$::block getNets] {
    dict set ::respin_pins [$net getName] [respin_net_pins $net]
  }
  # spare cells that a change may not take: a pin with no place for a via
  # (respin_access.py), or a cell at a violation of an earlier routing attempt; each line
  # names a cell and a pin, and a pin of another cell at such a violation is barred alone
  set ::respin_blocked {}
  set ::respin_blocked_pins {}
  if { [info exists ::env(LMM_RESPIN_BLOCKED)] && [file exists $::env(LMM_RESPIN_BLOCKED)] } {
    set list [open $::env(LMM_RESPIN_BLOCKED)]
    foreach line [split [string trim [read $list]] "\n"] {
      # names keep their backslashes, so the line is split as text, not read as a list
      set fields [regexp -all -inline {\S+} $line]
      if { [llength $fields] >= 2 } {
        dict set ::respin_blocked [lindex $fields 0] 1
        dict set ::respin_blocked_pins "[lindex $fields 0]/[lindex $fields 1]" 1
      }
    }
    close $list
  }
  puts "cells and pins barred from this change: [dict size $::respin_blocked] cells, [dict size $::respin_blocked_pins] pins"
}

proc respin_cell_state { inst } {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc respin_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc respin_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    error "net $name not found"
  }
  return $net
}

proc respin_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "cell $name not found"
  }
  return $inst
}

proc respin_centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# driver of a net, or the first of its pins where it has none
proc respin_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return [[lindex [$net getITerms] 0] getInst]
}

# the group (spare_g012, spare_r1) and role of a spare cell, or empty
proc respin_group { inst } {
  if { [regexp {^(spare_[gr][0-9]+)_([a-z0-9]+)$} [$inst getName] all group role] && $role ne "tie" } {
    return [list $group $role]
  }
  return {}
}

# a spare cell is free while its data inputs are on its group's tie net
proc respin_free { inst } {
  lassign [respin_group $inst] group role
  if { $group eq "" || [$inst getName] in $::respin_used } {
    return 0
  }
  set pins [expr { [string match flop* $role] ? {D} : {} }]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ($pins eq {} || [[$iterm getMTerm] getName] in $pins) } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getName] ne "${group}_lo" } {
        return 0
      }
    }
  }
  return 1
}

# the free spare cell of MASTER nearest the centre of the cells ANCHORS, among the groups
# that match PATTERN; it must lie within LMM_RESPIN_REACH um
proc respin_nearest { master anchors pattern } {
  set x 0
  set y 0
  foreach anchor $anchors {
    lassign [respin_centre $anchor] ax ay
    incr x $ax
    incr y $ay
  }
  set x [expr { $x / [llength $anchors] }]
  set y [expr { $y / [llength $anchors] }]
  set best "NULL"
  set best_distance 0
  foreach inst $::respin_spares {
    if { [[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master" || ![string match $pattern [$inst getName]]
         || ![respin_free $inst] || [dict exists $::respin_blocked [$inst getName]] } {
      continue
    }
    lassign [respin_centre $inst] cx cy
    set distance [expr { hypot($cx - $x, $cy - $y) }]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best_distance > $::env(LMM_RESPIN_REACH) * $::dbu } {
    set best "NULL"
  }
  list $best $best_distance $x $y
}

proc respin_available { master anchors { pattern spare_* } } {
  expr { [lindex [respin_nearest $master $anchors $pattern] 0] ne "NULL" }
}

proc respin_take { master anchors { pattern spare_* } } {
  lassign [respin_nearest $master $anchors $pattern] best best_distance x y
  if { $best eq "NULL" } {
    error [format "no free %s within %s um of (%.1f, %.1f)" $master $::env(LMM_RESPIN_REACH) \
      [expr { double($x) / $::dbu }] [expr { double($y) / $::dbu }]]
  }
  lappend ::respin_used [$best getName]
  puts [format "spare %s (%s) for %s, %.1f um from its logic" [$best getName] $master \
    [lindex $::respin_role end] [expr { $best_distance / $::dbu }]]
  return $best
}

# spare logic cells are dont_touch, which odb also applies to their pins, so the flag is
# lifted for the edit and put back after it
proc respin_connect { iterm net } {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set ::respin_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set ::respin_touched [$net getName] 1
}

proc respin_new_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    error "net $name exists already"
  }
  odb::dbNet_create $::block $name
}

# a gate of MASTER for ROLE near ANCHORS, inputs on the nets of PINS (pin name, net pairs);
# its output drives a new net OUTPUT, unless OUTPUT is an existing net
proc respin_gate { role master anchors pins output { pattern spare_* } } {
  set ::respin_role $role
  set inst [respin_take $master $anchors $pattern]
  foreach { pin net } $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "[$inst getName] has no pin $pin"
    }
    respin_connect $iterm $net
  }
  set out [expr { [$inst findITerm X] ne "NULL" ? "X" : "Y" }]
  set net [$::block findNet $output]
  if { $net eq "NULL" } {
    set net [respin_new_net $output]
  }
  respin_connect [$inst findITerm $out] $net
  return $inst
}

# groups used, gate count against the limit of 30 for a change, and the state of every other
# cell and net against the input
proc respin_finish { change } {
  set groups {}
  foreach name $::respin_used {
    regexp {^(spare_[gr][0-9]+)_} $name all group
    dict incr groups $group
  }
  puts "$change: groups used: [dict keys $groups]"
  set count [llength $::respin_used]
  puts "$change: gate count $count"
  if { $count >= 30 } {
    error "$change takes $count gates, the limit is 29"
  }

  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::respin_cells $name] || [dict get $::respin_cells $name] ne [respin_cell_state $inst] } {
      puts "cell changed or added: $name"
      incr changed
    }
  }
  if { [llength [$::block getInsts]] != [dict size $::respin_cells] } {
    puts "cell count [llength [$::block getInsts]] against [dict size $::respin_cells]"
    incr changed
  }
  set nets 0
  foreach net [$::block getNets] {
    set name [$net getName]
    set before [expr { [dict exists $::respin_pins $name] ? [dict get $::respin_pins $name] : "new" }]
    if { $before ne [respin_net_pins $net] } {
      incr nets
      if { ![dict exists $::respin_touched $name] } {
        puts "net changed outside the change: $name"
        incr changed
      }
    }
  }
  dict for {name pins} $::respin_pins {
    if { [$::block findNet $name] eq "NULL" && ![dict exists $::respin_touched $name] } {
      puts "net removed outside the change: $name"
      incr changed
    }
  }
  if { $changed > 0 } {
    error "$change: $changed cells or nets changed beyond its own"
  }
  puts "$change: nets with changed pins: $nets, cells unchanged: [dict size $::respin_cells]"

  set list [open [file rootname $::env(LMM_RESPIN_OUT)].nets w]
  foreach name [lsort [dict keys $::respin_touched]] {
    puts $list $name
  }
  close $list
  set list [open [file rootname $::env(LMM_RESPIN_OUT)].spares w]
  foreach name [lsort $::respin_used] {
    puts $list "$name $change"
  }
  close $list
  write_db $::env(LMM_RESPIN_OUT)
}

# logic value of NET with the nets of dict ::respin_values given; tie nets read 0, and the
# gates are those that the changes take from the spare cells
proc respin_eval { net } {
  set name [$net getName]
  if { [dict exists $::respin_values $name] } {
    return [dict get $::respin_values $name]
  }
  if { [regexp {^spare_[gr][0-9]+_lo$} $name] } {
    return 0
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" } {
    error "no value for $name: it has no driver"
  }
  set inst [$driver getInst]
  set type [regsub {^sky130_fd_sc_hd__(.*)_[0-9]+$} [[$inst getMaster] getName] {\1}]
  if { $type ni {inv buf nand2 nor2 and2 or2 and4 nor4 mux2} } {
    error "no value for $name: driven by [$inst getName] ([[$inst getMaster] getName])"
  }
  foreach pin {A B C D A0 A1 S} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" } {
      set $pin [respin_eval [$iterm getNet]]
    }
  }
  switch $type {
    inv { set value [expr { !$A }] }
    buf { set value $A }
    nand2 { set value [expr { !($A && $B) }] }
    nor2 { set value [expr { !($A || $B) }] }
    and2 { set value [expr { $A && $B }] }
    or2 { set value [expr { $A || $B }] }
    and4 { set value [expr { $A && $B && $C && $D }] }
    nor4 { set value [expr { !($A || $B || $C || $D) }] }
    mux2 { set value [expr { $S ? $A1 : $A0 }] }
  }
  dict set ::respin_values $name $value
  return $value
}

# the flag's next state and STATUS bit 3 read data for every value of their inputs; the
# register file's loads of bit 3 must all be on the read mux
proc respin_non_spare_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && ![string match spare_* [[$iterm getInst] getName]] } {
      incr loads
    }
  }
  return $loads
}

proc respin_check_flag { request_net data_net status_net } {
  set flag_net [respin_net u_ring/u_regs/handoff_overrun]
  set read_net [respin_net u_ring/u_regs/handoff_overrun_read]
  set misses [respin_non_spare_loads [respin_net {u_ring/reg_read_data\[3\]}]]
  if { [respin_non_spare_loads $read_net] == 0 } {
    incr misses
  }
  set flop "NULL"
  foreach iterm [$flag_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set flop [$iterm getInst]
    }
  }
  for {set code 0} {$code < 128} {incr code} {
    foreach name {handoff_flag refactor_busy write data status flag read} bit {0 1 2 3 4 5 6} {
      set $name [expr { ($code >> $bit) & 1 }]
    }
    set ::respin_values [dict create handoff_flag $handoff_flag refactor_busy $refactor_busy \
      [$request_net getName] [expr { !$write }] [$data_net getName] [expr { !$data }] [$status_net getName] $status \
      u_ring/u_regs/handoff_overrun $flag {u_ring/reg_read_data\[3\]} $read]
    set next [expr { $handoff_flag && $refactor_busy || $flag && !($write && $data && $status) }]
    if { [respin_eval [[$flop findITerm D] getNet]] != $next } {
      incr misses
    }
    if { [respin_eval $read_net] != ($status ? $flag : $read) } {
      incr misses
    }
  }
  return $misses
}

# Loads of a pivot bit's net, followed through buffers and inverters outside the
# reciprocal, as a list of {kind iterm}: recip (a data pin in the reciprocal), recip_buffer
# (a buffer or inverter whose loads all lie in the reciprocal, moved as a whole), scan (a
# scan input, or a buffer on the scan path alone) or other. The flow's repair names its
# buffers place* or rebuffer*, puts some of them outside the unit, and may give one buffer
# loads in the reciprocal and in other logic: such a buffer stays on the pivot and its
# loads are listed in its place, recip_inverted where an inverter lies between.
proc respin_buffered { inst } {
  regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]
}

proc respin_pivot_loads { net { inverted 0 } } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin in {SCD SCE} } {
      lappend loads [list scan $iterm]
    } elseif { [string match u_refactor/u_recip/* [$inst getName]] } {
      lappend loads [list [expr { $inverted ? "recip_inverted" : "recip" }] $iterm]
    } elseif { [respin_buffered $inst] } {
      set output [expr { [$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y] }]
      if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        lappend loads [list other $iterm]
        continue
      }
      set flip [expr { $inverted ^ [string match *inv* [[$inst getMaster] getName]] }]
      set behind [respin_pivot_loads [$output getNet] $flip]
      set kinds [lsort -unique [lmap load $behind { lindex $load 0 }]]
      if { $kinds eq {scan} } {
        lappend loads [list scan $iterm]
      } elseif { [llength $kinds] > 0 && [lsearch -not -glob $kinds recip*] < 0 } {
        lappend loads [list [expr { $inverted ? "recip_inverted" : "recip_buffer" }] $iterm]
      } else {
        lappend loads {*}$behind
      }
    } else {
      lappend loads [list other $iterm]
    }
  }
  return $loads
}

# a flip-flop, latch or macro, where a walk through logic ends
proc respin_sequential { inst } {
  if { [[$inst getMaster] isBlock] } {
    return 1
  }
  foreach pin {CLK CLK_N GATE GATE_N} {
    if { [$inst findITerm $pin] ne "NULL" } {
      return 1
    }
  }
  return 0
}

# the pins where the logic driven by NETS ends: data pins of flip-flops, latches and
# macros, ports, and the first pin of any cell whose name matches a pattern of STOP
proc respin_stops { inst stop } {
  foreach pattern $stop {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

proc respin_fanout_ends { nets { stop {} } } {
  set seen {}
  set ends {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      dict set ends [$bterm getName] 1
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [respin_sequential $inst] || [respin_stops $inst $stop] } {
        dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" 1
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $ends]
}

# the clamp's gates: the spare cells behind the pivot_clamped nets, back to the register
proc respin_clamp_cells { } {
  set cells {}
  set nets {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend nets [respin_net "u_refactor/pivot_clamped\\\[$bit\\\]"]
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] || [respin_group $inst] eq {} || [dict exists $cells [$inst getName]] } {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict values $cells]
}

# The clamp against the patched RTL, in which the reciprocal alone reads pivot_clamped:
# the logic that the clamp's gates drive must end in the reciprocal and nowhere else, so
# that no other register's next state changes, the pivot must reach the reciprocal only
# through the clamp, and the reciprocal's pivot must be the clamped one for every value of
# pivot bits 23:15 with four patterns of bits 14:0. Each miss is printed.
proc respin_check_clamp { } {
  set q {}
  set q_n {}
  foreach inst [$::block getInsts] {
    if { [regexp {^u_refactor/pivot\\?\[([0-9]+)\\?\]} [$inst getName] all bit] } {
      dict set q $bit [[$inst findITerm Q] getNet]
      set pin [$inst findITerm Q_N]
      if { $pin ne "NULL" && [$pin getNet] ne "NULL" } {
        dict set q_n $bit [$pin getNet]
      }
    }
  }
  set misses 0
  set cells [respin_clamp_cells]
  set names [lmap cell $cells { $cell getName }]

  # the clamp's fan-out
  set driven {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend driven [$iterm getNet]
      }
    }
  }
  foreach end [respin_fanout_ends $driven u_refactor/u_recip/*] {
    if { ![string match u_refactor/u_recip/* $end] } {
      puts "clamp: the clamp's logic reaches $end outside the reciprocal"
      incr misses
    }
  }
  dict for {bit net} $q_n {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [[$iterm getInst] getName] ni $names
           && [[$iterm getMTerm] getName] ni {SCD SCE} } {
        puts "clamp: pivot bit $bit: Q_N drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] beside the clamp"
        incr misses
      }
    }
  }

  # the unclamped pivot, walked up to the clamp's gates
  set outputs {}
  for {set bit 0} {$bit < 24} {incr bit} {
    if { $bit < 16 } {
      set net [respin_net "u_refactor/pivot_clamped\\\[$bit\\\]"]
      set unclamped [list [dict get $q $bit]]
      if { [dict exists $q_n $bit] } {
        lappend unclamped [dict get $q_n $bit]
      }
      set ends {}
      foreach pivot_net $unclamped {
        lappend ends {*}[respin_fanout_ends [list $pivot_net] [list u_refactor/u_recip/* {*}$names]]
      }
      foreach end $ends {
        if { [string match u_refactor/u_recip/* $end] } {
          puts "clamp: pivot bit $bit still reaches $end unclamped"
          incr misses
        }
      }
    } else {
      set net [dict get $q $bit]
    }
    if { [respin_non_spare_loads $net] == 0 } {
      puts "clamp: pivot bit $bit: [$net getName] has no load in the logic"
      incr misses
    }
    lappend outputs $net
  }

  # the clamped value
  set values 0
  for {set high 0} {$high < 512} {incr high} {
    foreach low {0x0000 0x7fff 0x5555 0x2aaa} {
      set pivot [expr { ($high << 15) | $low }]
      set ::respin_values {}
      dict for {bit net} $q {
        dict set ::respin_values [$net getName] [expr { ($pivot >> $bit) & 1 }]
      }
      dict for {bit net} $q_n {
        dict set ::respin_values [$net getName] [expr { !(($pivot >> $bit) & 1) }]
      }
      set sign [expr { ($pivot >> 23) & 1 }]
      set small [expr { (($pivot >> 15) & 0xff) == ($sign ? 0xff : 0) }]
      set clamped [expr { $small ? (($pivot & 0xff0000) | 0x8000) : $pivot }]
      foreach net $outputs bit [lsort -integer [dict keys $q]] {
        if { [respin_eval $net] != (($clamped >> $bit) & 1) } {
          incr values
        }
      }
    }
  }
  if { $values > 0 } {
    puts "clamp: $values bit values of the reciprocal's pivot differ from the clamp over 2048 pivot values"
  }
  return [expr { $misses + $values }]
}
