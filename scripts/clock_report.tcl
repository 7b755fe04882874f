# clock arrival at every register and SRAM clock pin at one corner: LMM_ODB, LMM_CORNER, optionally LMM_SPEF
set corner $::env(LMM_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
foreach view [glob $::env(LMM_VIEWS_DIR)/*.lib] {
  read_liberty $view
}
read_db $::env(LMM_ODB)
set ::clock_tree_built 1
read_sdc $::env(LMM_ROOT)/constraints/lmm.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

if { [info exists ::env(LMM_SPEF)] } {
  read_spef $::env(LMM_SPEF)
  puts "parasitics: $::env(LMM_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}
puts "corner: $corner"

# SRAM clock pins, which all_registers leaves out
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach name {clk0 clk1} {
      lappend macro_pins [get_pins "[$inst getName]/$name"]
    }
  }
}

# late arrivals for skew and latency, early ones for the spread between the analyses
foreach clock {clk ring_clk} {
  set groups [list registers [all_registers -clock $clock -clock_pins]]
  if { $clock eq "clk" } {
    lappend groups macros $macro_pins
  }
  foreach {group pins} $groups {
    set late {}
    set early {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
        error "$clock: no arrival at [get_full_name $pin]"
      }
      lappend late $arrival
      lappend early [get_property $pin arrival_min_rise]
    }
    if { [llength $late] == 0 } {
      error "$clock: no $group"
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    set total 0.0
    foreach value $late {
      set total [expr {$total + $value}]
    }
    set count [llength $late]
    puts [format "%-8s %-9s pins %5d  late min %.3f mean %.3f max %.3f  skew %.3f  early min %.3f" \
      $clock $group $count [lindex $late 0] [expr {$total / $count}] [lindex $late end] \
      [expr {[lindex $late end] - [lindex $late 0]}] [lindex $early 0]]
  }
}

# registers by the branch that clocks them, free or behind a clock gate, named by the net the tree grew from
foreach clock {clk ring_clk} {
  set branches {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    regsub {^clknet_([0-9]+_)*(_?leaf_([0-9]+_)?)?} $net "" branch
    dict lappend branches $branch [get_property $pin arrival_max_rise]
  }
  dict for {branch arrivals} $branches {
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach value $arrivals {
      set total [expr {$total + $value}]
    }
    puts [format "%-8s branch %-32s pins %5d  late min %.3f mean %.3f max %.3f" $clock $branch [llength $arrivals] \
      [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end]]
  }
}

# each SRAM clock pin against the registers on its leaf net, where it shares one
foreach pin $macro_pins {
  set net [get_nets -of_objects $pin]
  set neighbours {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if { [get_full_name $load] ne [get_full_name $pin] && ![string match "*/clk?" [get_full_name $load]] } {
      lappend neighbours [get_property $load arrival_max_rise]
    }
  }
  set neighbours [lsort -real $neighbours]
  if { [llength $neighbours] == 0 } {
    puts [format "%-32s net %-24s late %.3f  on a buffer of its own" [get_full_name $pin] [get_full_name $net] \
      [get_property $pin arrival_max_rise]]
    continue
  }
  puts [format "%-32s net %-24s late %.3f  leaf registers %3d from %.3f to %.3f" [get_full_name $pin] [get_full_name $net] \
    [get_property $pin arrival_max_rise] [llength $neighbours] [lindex $neighbours 0] [lindex $neighbours end]]
}

report_clock_skew -setup -digits 3
report_clock_latency -digits 3
