# Repair round on the routed database with the extracted parasitics: slew, capacitance,
# setup and hold at both corners, in the flow mode and then in shift mode, and a buffer
# on each port that the chain stitching joined straight to a flip-flop. Only the nets
# whose pins changed or moved lose their wires before the incremental routes.
set libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach view [glob $::env(LMM_VIEWS_DIR)/*.lib] {
  read_liberty -corner slow $view
  read_liberty -corner fast $view
}
read_db $::env(LMM_ECO_IN)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

proc lmm_read_constraints { mode } {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  source $::env(LMM_ROOT)/constraints/lmm.sdc
  read_spef -corner slow $::env(LMM_ECO_SPEF_MAX)
  read_spef -corner fast $::env(LMM_ECO_SPEF_MIN)
}
lmm_read_constraints flow

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end

remove_fillers
source $::env(LMM_ROOT)/flow/route.tcl
global_route -start_incremental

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
  set name "port_buffer_[string map {[ _ ] _} [$bterm getName]]"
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

repair_design -verbose
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
lmm_read_constraints shift
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
lmm_read_constraints flow

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental

# wires of every net on a new, moved or resized cell are rebuilt
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted: [dict size $touched]"

detailed_route -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 1
}
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
write_db $::env(LMM_ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(LMM_ECO_OUT)].sdc
