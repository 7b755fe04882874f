# Port registers whose clock still arrives more than 0.4 ns from their clock's mean after the
# repair round move to the nearest leaf buffer of their tree whose arrival brings them within
# 0.2 ns of it. The round's port clock scan lists only early registers, and in run clean-6
# two bank read-data registers on one late leaf (u_bank_ind0/p1_rdata[22], 0.604 ns after
# the mean) broke the port skew limit of 0.5 ns. A leaf takes moved registers only while its
# sinks stay within the largest count that the tree builder gave a leaf of its tree. Where
# no such leaf within reach comes within 0.2 ns, the one nearest the mean within 0.4 ns
# serves, and a register with neither stays where it is.
set skew_limit 0.4
set skew_target 0.2
set leaf_reach [expr { 300 * [$block getDbUnitsPerMicron] }]

proc lmm_rise_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    return ""
  }
  return $arrival
}

# registers on port paths, the resets, scan_en and test_mode aside
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] ni {rst_n ring_rst_n scan_en test_mode} } {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach end [sta::find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if { ![$pin is_top_level_port] } {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set pin [get_property $end startpoint]
  if { ![$pin is_top_level_port] } {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if { [dict size $port_registers] == 0 } {
  error "no register on a port path: the port skew scan found no paths"
}

# leaf buffers by tree, with each leaf's sink count and each tree's largest count
set leaves {}
set leaf_sinks {}
set tree_sinks {}
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] all tree] } {
    dict lappend leaves $tree $inst
    set net [[$inst findITerm X] getNet]
    set sinks [expr { $net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 }]
    dict set leaf_sinks [$inst getName] $sinks
    if { ![dict exists $tree_sinks $tree] || $sinks > [dict get $tree_sinks $tree] } {
      dict set tree_sinks $tree $sinks
    }
  }
}

# a leaf's arrival is the mean over the register clock pins on its net
proc lmm_leaf_arrival { inst } {
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" || ![dict exists $::sink_arrivals [$net getName]] } {
    return ""
  }
  set arrivals [dict get $::sink_arrivals [$net getName]]
  expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }
}

set skew_moved 0
set sink_arrivals {}
foreach clock [all_clocks] {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical -quiet */CLK] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 || [get_full_name $clocks] ne [get_full_name $clock] } {
      continue
    }
    set arrival [lmm_rise_arrival $pin]
    if { $arrival ne "" } {
      set sum [expr { $sum + $arrival }]
      incr count
      dict lappend sink_arrivals [[[sta::sta_to_db_pin $pin] getNet] getName] $arrival
    }
  }
  if { $count == 0 } {
    error "no register clock pin of [get_full_name $clock] has an arrival"
  }
  set mean [expr { $sum / $count }]
  puts [format "%s: mean arrival %.3f ns over %d registers" [get_full_name $clock] $mean $count]

  dict for {name flag} $port_registers {
    set pin [get_pins -quiet "$name/CLK"]
    if { $pin eq "" } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 || [get_full_name $clocks] ne [get_full_name $clock] } {
      continue
    }
    set arrival [lmm_rise_arrival $pin]
    if { $arrival eq "" || abs($arrival - $mean) <= $skew_limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver "NULL"
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isOutputSignal] } {
        set driver [$load getInst]
      }
    }
    if { $driver eq "NULL" || ![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$driver getName] all tree] } {
      puts [format "port register %s at %.3f ns against a mean of %.3f: not on a leaf, left" $name $arrival $mean]
      continue
    }
    # a spare group's two flip-flops are chained, so they move together to keep that
    # path's hold (+0.004 ns at ff_n40C_1v95 in run clean-7 with one of them moved)
    set cells [list [$iterm getInst]]
    if { [regexp {^(spare_g[0-9]+)_flop[01]$} [[$iterm getInst] getName] all group] } {
      foreach role {flop0 flop1} {
        set sibling [$block findInst "${group}_$role"]
        if { $sibling ne "NULL" && $sibling ne [$iterm getInst]
             && [[$sibling findITerm CLK] getNet] eq [$iterm getNet] } {
          lappend cells $sibling
        }
      }
    }
    lassign [[$iterm getInst] getLocation] x y
    set best "NULL"
    set best_distance 0
    set nearest_mean "NULL"
    set nearest_offset 0
    set nearest_distance 0
    foreach inst [dict get $leaves $tree] {
      set leaf_arrival [lmm_leaf_arrival $inst]
      if { $leaf_arrival eq "" } {
        continue
      }
      lassign [$inst getLocation] lx ly
      set distance [expr { abs($lx - $x) + abs($ly - $y) }]
      # a leaf takes no more sinks than the tree builder gave any leaf of its tree: in run
      # clean-11, 39 registers moved onto one clkbuf_16 leaf (45 sinks, against at most 16
      # elsewhere), and its clock pins' slew was 212.81 ps against 150 at tt_025C_1v80
      if { $distance > $leaf_reach
           || [dict get $leaf_sinks [$inst getName]] + [llength $cells] > [dict get $tree_sinks $tree] } {
        continue
      }
      set offset [expr { abs($leaf_arrival - $mean) }]
      if { $offset < $skew_target && ($best eq "NULL" || $distance < $best_distance) } {
        set best $inst
        set best_distance $distance
      }
      if { $offset < $skew_limit && ($nearest_mean eq "NULL" || $offset < $nearest_offset) } {
        set nearest_mean $inst
        set nearest_offset $offset
        set nearest_distance $distance
      }
    }
    # in run clean-14 every leaf within reach of spare_g313_flop0, a chain end in the
    # northwest corner, was 0.21 ns or more after the mean, and the register stayed 0.69 ns
    # late; a leaf within the limit then serves, the one nearest the mean
    if { $best eq "NULL" && $nearest_mean ne "NULL" } {
      set best $nearest_mean
      set best_distance $nearest_distance
    }
    if { $best eq "NULL" } {
      puts [format "port register %s at %.3f ns against a mean of %.3f: no leaf with room within reach, left" $name $arrival $mean]
      continue
    }
    foreach cell $cells {
      set clock_pin [$cell findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [[$best findITerm X] getNet]
    }
    dict incr leaf_sinks [$best getName] [llength $cells]
    dict incr leaf_sinks [$driver getName] [expr { -[llength $cells] }]
    puts [format "port register %s at %.3f ns against a mean of %.3f: from %s to %s, %.1f um away" $name \
      $arrival $mean [$driver getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr skew_moved
  }
}
puts "port registers moved for skew: $skew_moved"
dict for {tree most} $tree_sinks {
  set now 0
  foreach inst [dict get $leaves $tree] {
    set now [expr { max($now, [dict get $leaf_sinks [$inst getName]]) }]
  }
  puts "tree $tree: most sinks on a leaf $now, before the moves $most"
}
