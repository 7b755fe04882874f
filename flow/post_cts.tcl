# macro clock pins join the leaf net that clocks most of their capture registers
set block [ord::get_db_block]
set macro_leaves {}
foreach entry $::lmm_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set port [string range $pin_name 3 end]
  set counts {}
  set inst [$block findInst $inst_name]
  set front {}
  foreach iterm [$inst getITerms] {
    if { [string match "dout${port}*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      lappend front [$iterm getNet]
    }
  }

  # walk the read data through logic, at most eight levels, up to flip-flops
  set seen {}
  for {set level 0} {$level < 8 && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set cell [$load getInst]
        set clock_pin [$cell findITerm CLK]
        if { $clock_pin ne "NULL" } {
          if { [$clock_pin getNet] ne "NULL" && [[$cell getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4" } {
            dict incr counts [[$clock_pin getNet] getName]
          }
          continue
        }
        foreach output [$cell getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  set leaf ""
  set best 0
  dict for {name count} $counts {
    if { $count > $best } {
      set leaf $name
      set best $count
    }
  }
  dict set macro_leaves $inst_name,$pin_name [list $leaf $best $root_name]
}

# a read port without capture registers follows the other port of its macro
foreach entry $::lmm_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  lassign [dict get $macro_leaves $inst_name,$pin_name] leaf best
  if { $leaf eq "" } {
    foreach other {clk0 clk1} {
      set other_leaf [lindex [dict get $macro_leaves $inst_name,$other] 0]
      if { $other ne $pin_name && $other_leaf ne "" } {
        set leaf $other_leaf
      }
    }
  }
  if { $leaf eq "" } {
    utl::warn FLW 901 "$inst_name/$pin_name has no capture registers, so it goes back on $root_name"
    set leaf $root_name
  }
  set inst [$block findInst $inst_name]
  [$inst findITerm $pin_name] connect [$block findNet $leaf]
  puts "macro clock $inst_name/$pin_name on $leaf ($best capture registers)"
}

source $::env(LMM_ROOT)/flow/clock_macros.tcl
source $::env(LMM_ROOT)/flow/trunk_registers.tcl
lmm_trunk_registers_to_leaves
source $::env(LMM_ROOT)/flow/reset_tree.tcl

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(LMM_ROOT)/constraints/lmm.sdc
estimate_parasitics -placement
source $::env(LMM_ROOT)/flow/clock_gates.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
