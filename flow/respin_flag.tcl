# STATUS bit 3, handoff_overrun, on spare cells: LMM_RESPIN_IN to LMM_RESPIN_OUT.
# The flag is set at a clk edge with a handoff while the refactorization unit is busy, cleared
# by a STATUS write of one to bit 3 (set wins), and read in place of the constant 0 of bit 3:
#   D = handoff_flag & refactor_busy | Q & ~(write_request & index == 3 & write_data[3])
source $::env(LMM_ROOT)/flow/respin_lib.tcl
respin_read

# the net that a buffer chain ends at
proc respin_source { net } {
  set driver [respin_driver $net]
  while { [regexp {__(buf|clkbuf)_[0-9]+$} [[$driver getMaster] getName]] } {
    set net [[$driver findITerm A] getNet]
    set driver [respin_driver $net]
  }
  return $net
}

# the net that a cell of type MASTER in the register file drives from the nets SOURCES, buffers
# aside; the synthesized names change with every netlist, so the nets are found by their logic
proc respin_find { master sources } {
  set found "NULL"
  foreach inst [$::block getInsts] {
    if { ![string match u_ring/u_regs/* [$inst getName]]
         || ![string match "sky130_fd_sc_hd__${master}_*" [[$inst getMaster] getName]] } {
      continue
    }
    set inputs {}
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq "NULL" } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lappend inputs [[respin_source [$iterm getNet]] getName]
      } elseif { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      }
    }
    if { [lsort $inputs] eq [lsort $sources] && $output ne "NULL" } {
      return $output
    }
  }
  return "NULL"
}

proc respin_expect { master sources } {
  set net [respin_find $master $sources]
  if { $net eq "NULL" } {
    error "no $master of $sources in u_ring/u_regs"
  }
  puts "$master of $sources: [$net getName]"
  return $net
}

# existing nets of the register file: the write strobe, data bit 3 and the STATUS decode
# (index 3: mem_address[1:0] both 1 and mem_address[3:2] both 0)
set handoff [respin_net handoff_flag]
set busy [respin_net refactor_busy]
set read_bit [respin_net {u_ring/reg_read_data\[3\]}]
set request_n [respin_expect nand2 [list u_ring/reg_access u_ring/reg_write]]
set data_n [respin_expect inv [list {u_ring/mem_data\[3\]}]]
set low_n [respin_expect nand2 [list {u_ring/mem_address\[0\]} {u_ring/mem_address\[1\]}]]
set high [respin_expect nor2 [list {u_ring/mem_address\[2\]} {u_ring/mem_address\[3\]}]]
set high_n [respin_expect inv [list [$high getName]]]
set status [respin_expect nor2 [list [$low_n getName] [$high_n getName]]]
set status_n [respin_find inv [list [$status getName]]]
if { $status_n ne "NULL" } {
  puts "inverted STATUS decode: [$status_n getName]"
}
set read_loads {}
foreach iterm [$read_bit getITerms] {
  if { ![$iterm isOutputSignal] } {
    lappend read_loads $iterm
  }
}
set logic [list [respin_driver $handoff] [respin_driver $busy] [respin_driver $request_n] [respin_driver $status] \
  [respin_driver $read_bit]]

# the flag: a spare flop keeps its clock, reset and scan pins, and its Q goes on in the chain
set ::respin_role flag
set flop [respin_take sdfrtp_1 $logic spare_g*]
set flag [[$flop findITerm Q] getNet]
dict set ::respin_touched [$flag getName] 1
$flag rename u_ring/u_regs/handoff_overrun
dict set ::respin_touched [$flag getName] 1
puts "flag: [$flop getName] on [[[$flop findITerm CLK] getNet] getName], reset [[[$flop findITerm RESET_B] getNet] getName]"

# a gate of the flag on a spare cell, driving a new net named for its role
proc flag_gate { role master anchors pins } {
  set inst [respin_gate $role $master $anchors $pins u_ring/u_regs/handoff_overrun_$role spare_g*]
  return [list $inst [respin_net u_ring/u_regs/handoff_overrun_$role]]
}
# Where the netlist has no inverted decode (clean-11's has none), a spare inverter makes it from
# the decode, or from the buffered copy of the decode with the fewest pins, which then gains
# one load
if { $status_n eq "NULL" } {
  set decode $status
  foreach iterm [$status getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {__buf_[0-9]+$} [[$inst getMaster] getName]] } {
      set copy [[$inst findITerm X] getNet]
      if { $copy ne "NULL" && [llength [$copy getITerms]] < [llength [$decode getITerms]] } {
        set decode $copy
      }
    }
  }
  lassign [flag_gate status_n inv_1 [list [respin_driver $decode] [respin_driver $read_bit] $flop] \
    [list A $decode]] status_n_gate status_n
  puts "inverted STATUS decode made from [$decode getName] ([llength [$decode getITerms]] pins before)"
}
# clear: a STATUS write with bit 3 set
lassign [flag_gate write nor2_1 [list [respin_driver $request_n] [respin_driver $data_n] $flop] \
  [list A $request_n B $data_n]] write_gate write
lassign [flag_gate write_n inv_1 [list $write_gate] [list A $write]] write_n_gate write_n
lassign [flag_gate clear nor2_1 [list $write_n_gate [respin_driver $status_n] $flop] \
  [list A $write_n B $status_n]] clear_gate clear

# hold unless cleared, and set wins; the mux's A1 stays on its tie net
lassign [flag_gate hold mux2_1 [list $flop $clear_gate] [list A0 $flag S $clear]] hold_gate hold
lassign [flag_gate hold_n inv_1 [list $hold_gate] [list A $hold]] hold_n_gate hold_n
lassign [flag_gate set_n nand2_1 [list [respin_driver $handoff] [respin_driver $busy]] \
  [list A $handoff B $busy]] set_gate set_n
lassign [flag_gate next nand2_1 [list $set_gate $hold_n_gate $flop] [list A $set_n B $hold_n]] next_gate next
respin_connect [$flop findITerm D] $next

# read: STATUS bit 3 reads the flag where the read mux gave 0. The select is the inverted
# decode, so that the decode's own net keeps its wiring where the netlist has one: rerouted,
# its load u_ring/u_regs/_2091_/A1 had no legal via inside the pin beside held met1 (run
# respin-10's trials), and every new via must lie inside its pin so that li1 stays
lassign [flag_gate read mux2_1 [list [respin_driver $read_bit] [[lindex $read_loads 0] getInst] $flop] \
  [list A0 $flag A1 $read_bit S $status_n]] read_gate read
foreach iterm $read_loads {
  respin_connect $iterm $read
}

set misses [respin_check_flag $request_n $data_n $status]
puts "flag: logic misses over 128 input values: $misses"
if { $misses > 0 } {
  error "the flag's gates do not give its next state and read data"
}

respin_finish flag
