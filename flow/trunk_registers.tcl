# Registers on a trunk net of a clock tree. The tree builder hangs a few registers on a
# net whose other loads are leaf buffers (u_tracker/step_pos[9] on clknet_6_12__leaf_clk_regs,
# 186 um from its buffer, in run clean-5). Such a register sees the trunk's slew (299 ps at
# tt_025C_1v80 against 150) and is clocked one level early (u_lanes/volt[41], 0.59 ns before
# the mean of the port registers). Each goes to the nearest leaf buffer of its tree.
# Clock gates stay where the tree put them. Returns the names of the registers moved.
proc lmm_trunk_registers_to_leaves { } {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] all tree] } {
      dict lappend leaves $tree $inst
    }
  }
  set moved {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"
         || [string match "*dlclkp*" [[$inst getMaster] getName]] } {
      continue
    }
    set net [$clock_pin getNet]
    set tree ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal]
           && [regexp {^clkbuf_leaf_[0-9]+_(.+)$} [[$iterm getInst] getName] all leaf_tree] } {
        set tree $leaf_tree
        break
      }
    }
    if { $tree eq "" || ![dict exists $leaves $tree] } {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest "NULL"
    set nearest_distance 0
    foreach leaf [dict get $leaves $tree] {
      lassign [$leaf getLocation] lx ly
      set distance [expr { abs($lx - $x) + abs($ly - $y) }]
      if { $nearest eq "NULL" || $distance < $nearest_distance } {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    $clock_pin disconnect
    $clock_pin connect [[$nearest findITerm X] getNet]
    puts [format "register clock: %s from trunk net %s to %s, %.1f um away" [$inst getName] \
      [$net getName] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
    lappend moved [$inst getName]
  }
  puts "registers moved from a trunk net to a leaf: [llength $moved]"
  return $moved
}
