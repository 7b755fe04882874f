# The engine's synchronized reset reaches 2,074 pins over the whole core, the spare
# flip-flops included, and scan_en every scan flip-flop. Repair during placement chained
# their buffers up to fifteen deep, which missed recovery by 0.44 ns at the slow corner.
# Each chain is taken out here and the net rebuilt as a tree: groups of at most 24 pins
# by halving the longer side, a buffer at each group's centre, and the buffers grouped
# again in eights.
set block [ord::get_db_block]

proc lmm_is_buffer { inst } {
  return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

# pins of the whole buffered net, and its buffers
proc lmm_net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [lmm_is_buffer $inst] } {
      lappend ::lmm_tree_buffers $inst
      lappend loads {*}[lmm_net_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# halve the longer side until every group holds at most 'size' items {x y object}
proc lmm_split { items size } {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [lmm_split [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [lmm_split [lrange $sorted $half end] $size]]
}

# one buffer for each group, at the group's centre; returns the buffers' inputs
proc lmm_drive_groups { groups master_name level } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  foreach group $groups {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 0]
      incr y [lindex $item 1]
    }
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    set name "${::lmm_tree_prefix}_${level}_[incr ::lmm_tree_count]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend inputs [list $x $y [$buffer findITerm A]]
  }
  return $inputs
}

# rebuild the buffered net below one driver's output
proc lmm_rebuild_tree { root prefix } {
  set ::lmm_tree_buffers {}
  set ::lmm_tree_count 0
  set ::lmm_tree_prefix $prefix
  set loads [lmm_net_loads $root]
  set old [llength $::lmm_tree_buffers]

  # take out the old buffers
  set items {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    $iterm disconnect
    lappend items [list $x $y $iterm]
  }
  foreach buffer $::lmm_tree_buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if { $net ne "NULL" && [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }

  # leaves, then levels of eight until the root drives at most eight
  set items [lmm_drive_groups [lmm_split $items 24] sky130_fd_sc_hd__buf_8 0]
  set level 1
  while { [llength $items] > 8 } {
    set items [lmm_drive_groups [lmm_split $items 8] sky130_fd_sc_hd__buf_16 $level]
    incr level
  }
  foreach item $items {
    [lindex $item 2] connect $root
  }
  puts "[$root getName]: [llength $loads] pins, $old buffers before, $::lmm_tree_count in $level levels"
}

lmm_rebuild_tree [[[$block findInst u_rst_sync/_7_] findITerm Y] getNet] rsttree

# scan_en below its port buffer
set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_root "NULL"
foreach iterm [$scan_port_net getITerms] {
  if { [lmm_is_buffer [$iterm getInst]] } {
    set scan_root [[[$iterm getInst] findITerm X] getNet]
  }
}
if { $scan_root eq "NULL" } {
  error "scan_en has no port buffer"
}
lmm_rebuild_tree $scan_root scantree
global_connect
