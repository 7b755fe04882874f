# Pivot clamp on the spare clusters beside the pivot register: LMM_RESPIN_IN to LMM_RESPIN_OUT.
# small = pivot[22:15] == {8{pivot[23]}}; the reciprocal then takes pivot[23:16], bit 15 set
# and bits 14:0 cleared. The pivot register keeps the value before the clamp.
source $::env(LMM_ROOT)/flow/respin_lib.tcl
respin_read

# pivot register: Q of each bit, and Q_N where the flop has one
set pivot {}
foreach inst [$::block getInsts] {
  if { [regexp {^u_refactor/pivot\\?\[([0-9]+)\\?\]} [$inst getName] all bit] } {
    dict set pivot $bit $inst
  }
}
if { [dict size $pivot] != 24 } {
  error "expected 24 pivot flip-flops, found [dict size $pivot]"
}
set q {}
set q_n {}
foreach bit [lsort -integer [dict keys $pivot]] {
  set inst [dict get $pivot $bit]
  dict set q $bit [[$inst findITerm Q] getNet]
  set pin [$inst findITerm Q_N]
  if { $pin ne "NULL" } {
    dict set q_n $bit $pin
  }
}
puts "pivot bits with Q_N: [lsort -integer [dict keys $q_n]]"

# the reciprocal's loads of bits 15:0, through repair buffers, are moved to the clamp; every
# other load stays on the pivot (scan inputs, the register's own hold logic), and must not
# reach the reciprocal through logic of its own, which the clamp cannot split
set loads {}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set loads $bit {}
  foreach load [respin_pivot_loads [dict get $q $bit]] {
    lassign $load kind iterm
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    switch $kind {
      recip - recip_buffer { dict lappend loads $bit $iterm }
      recip_inverted {
        error "pivot bit $bit: $name reads the pivot through an inverter that also drives other logic"
      }
      scan {}
      default {
        if { ![respin_sequential $inst] } {
          set outputs {}
          foreach pin [$inst getITerms] {
            if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
              lappend outputs [$pin getNet]
            }
          }
          foreach end [respin_fanout_ends $outputs u_refactor/u_recip/*] {
            if { [string match u_refactor/u_recip/* $end] } {
              error "pivot bit $bit: $name reaches the reciprocal at $end through logic that the clamp cannot split"
            }
          }
        }
        puts "pivot bit $bit: $name stays on the pivot"
      }
    }
  }
  if { [llength [dict get $loads $bit]] == 0 } {
    error "pivot bit $bit has no load in the reciprocal"
  }
  if { [dict exists $q_n $bit] && [[dict get $q_n $bit] getNet] ne "NULL" } {
    foreach load [respin_pivot_loads [[dict get $q_n $bit] getNet]] {
      if { [lindex $load 0] ne "scan" } {
        error "pivot bit $bit: Q_N already drives [[[lindex $load 1] getInst] getName]"
      }
    }
  }
}

proc clamp_gate { role master anchors pins output { pattern spare_r* } } {
  respin_gate $role $master $anchors $pins $output $pattern
  return [respin_net $output]
}

# a pivot bit's Q_N where the flop has one and no routing attempt has barred it
proc clamp_q_n { bit } {
  global q_n pivot
  if { ![dict exists $q_n $bit] } {
    return "NULL"
  }
  if { [dict exists $::respin_blocked_pins "[[dict get $pivot $bit] getName]/Q_N"] } {
    puts "pivot bit $bit: Q_N barred by an earlier routing attempt"
    return "NULL"
  }
  return [dict get $q_n $bit]
}

# inverted pivot bit: the flop's Q_N on a net of its own, or a group inverter where the flop
# has none or its Q_N is barred
proc clamp_inverted { bit } {
  global q pivot
  set name "u_refactor/pivot_n\\\[$bit\\\]"
  set pin [clamp_q_n $bit]
  if { $pin ne "NULL" } {
    if { [$pin getNet] eq "NULL" } {
      respin_connect $pin [respin_new_net $name]
    }
    return [$pin getNet]
  }
  if { [$::block findNet $name] ne "NULL" } {
    return [$::block findNet $name]
  }
  clamp_gate invert_$bit inv_1 [list [dict get $pivot $bit]] [list A [dict get $q $bit]] $name spare_g*
}

# a test that four pivot bits all equal VALUE, on net NAME: an and4_1 (VALUE 0) or nor4_1
# (VALUE 1) of the inverted bits from the clusters beside the register; where the clusters
# have none left (each holds two), nor2(nand2, nand2) from the groups, on the inverted bits
# for VALUE 0 and on Q for VALUE 1
proc clamp_equal { role bits value name } {
  global q pivot
  set flops [lmap bit $bits { dict get $pivot $bit }]
  set master [expr { $value ? "nor4_1" : "and4_1" }]
  set inverted [lmap bit $bits { clamp_inverted $bit }]
  if { ![catch { clamp_gate $role $master $flops [list A [lindex $inverted 0] B [lindex $inverted 1] \
                   C [lindex $inverted 2] D [lindex $inverted 3]] $name } net] } {
    return $net
  }
  if { ![string match "no free *" $net] } {
    error $net
  }
  puts "clamp $role: $net; two levels of group cells in its place"
  set inputs [expr { $value ? [lmap bit $bits { dict get $q $bit }] : $inverted }]
  set pair_high [clamp_gate ${role}_nand_high nand2_1 [lrange $flops 0 1] \
    [list A [lindex $inputs 0] B [lindex $inputs 1]] ${name}_nand_high spare_g*]
  set pair_low [clamp_gate ${role}_nand_low nand2_1 [lrange $flops 2 3] \
    [list A [lindex $inputs 2] B [lindex $inputs 3]] ${name}_nand_low spare_g*]
  clamp_gate $role nor2_1 [list [respin_driver $pair_high] [respin_driver $pair_low]] \
    [list A $pair_high B $pair_low] $name spare_g*
}

# small: bits 22:15 all zero on a positive pivot, all one on a negative one, read on the
# flops' Q_N, which carry no other load (Q drives the reciprocal: 2 ns at ss_100C_1v60)
set zero_high [clamp_equal zero_high {22 21 20 19} 0 u_refactor/pivot_zero_high]
set zero_low [clamp_equal zero_low {18 17 16 15} 0 u_refactor/pivot_zero_low]
set one_high [clamp_equal one_high {22 21 20 19} 1 u_refactor/pivot_one_high]
set one_low [clamp_equal one_low {18 17 16 15} 1 u_refactor/pivot_one_low]
set zero [clamp_gate zero and2_1 [list [respin_driver $zero_high] [respin_driver $zero_low]] \
  [list A $zero_high B $zero_low] u_refactor/pivot_zero]
set one [clamp_gate one and2_1 [list [respin_driver $one_high] [respin_driver $one_low]] \
  [list A $one_high B $one_low] u_refactor/pivot_one]
set select [clamp_gate select mux2_1 [list [respin_driver $zero] [respin_driver $one] [dict get $pivot 23]] \
  [list A0 $zero A1 $one S [dict get $q 23]] u_refactor/pivot_small_select]
set small [clamp_gate small buf_8 [list [respin_driver $select]] [list A $select] u_refactor/pivot_small]

proc clamp_bit { bit net } {
  foreach iterm [dict get $::loads $bit] {
    respin_connect $iterm $net
  }
}

proc clamp_small_n { } {
  global small
  set net [$::block findNet u_refactor/pivot_small_n]
  if { $net ne "NULL" } {
    return $net
  }
  clamp_gate small_n inv_2 [list [respin_driver $small]] [list A $small] u_refactor/pivot_small_n
}

# A cleared bit takes a drive-4 gate of the clusters: nor2_4 of Q_N and small where the flop
# has a Q_N, and otherwise and2_4 of Q and small_n, or nor2_4 on a group inverter of Q. A
# group mux2_1 is the last resort, because it drives the reciprocal's loads weakly: on bit
# 0 of run clean-15 it took 1.06 ns at ss_100C_1v60 and missed setup by 0.060 ns.
proc clamp_clear { bit } {
  global q pivot small
  set name "u_refactor/pivot_clamped\\\[$bit\\\]"
  set flop [dict get $pivot $bit]
  set anchors [list $flop [respin_driver $small]]
  set q_n [expr { [clamp_q_n $bit] ne "NULL" }]
  set inverted [expr { $q_n || [respin_available inv_1 [list $flop] spare_g*] }]
  set order [expr { $q_n ? {nor2 and2} : {and2 nor2} }]
  foreach kind $order {
    if { $kind eq "nor2" && $inverted && [respin_available nor2_4 $anchors spare_r*] } {
      return [clamp_gate clamp_$bit nor2_4 $anchors [list A [clamp_inverted $bit] B $small] $name]
    }
    if { $kind eq "and2" && [respin_available and2_4 $anchors spare_r*] } {
      set small_n [clamp_small_n]
      return [clamp_gate clamp_$bit and2_4 $anchors [list A [dict get $q $bit] B $small_n] $name]
    }
  }
  puts "clamp_$bit: no free nor2_4 or and2_4 in the clusters; a group mux in its place"
  clamp_gate clamp_$bit mux2_1 $anchors [list A0 [dict get $q $bit] S $small] $name spare_g*
}

# clamped bits: 15 set, 14:0 cleared, 14:8 first for the Q_N that they have
set name {u_refactor/pivot_clamped\[15\]}
clamp_bit 15 [clamp_gate clamp_15 or2_4 [list [dict get $pivot 15] [respin_driver $small]] \
  [list A [dict get $q 15] B $small] $name]
for {set bit 14} {$bit >= 0} {incr bit -1} {
  clamp_bit $bit [clamp_clear $bit]
}

set misses [respin_check_clamp]
puts "clamp: misses against the patched RTL: $misses"
if { $misses > 0 } {
  error "the clamp does not match the patched RTL"
}

respin_finish clamp
