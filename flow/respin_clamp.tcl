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

# a load whose logic cone comes back to the flop's own D within three levels, and reaches
# nothing in the reciprocal, is its hold logic (nand3 and o21ai around sdfxtp_1 on bits 7:0)
proc clamp_hold_logic { iterm flop } {
  set d [$flop findITerm D]
  set front [list [$iterm getInst]]
  set own 0
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach inst $front {
      foreach pin [$inst getITerms] {
        if { ![$pin isOutputSignal] || [$pin getNet] eq "NULL" } {
          continue
        }
        foreach load [[$pin getNet] getITerms] {
          if { [$load isOutputSignal] } {
            continue
          }
          if { [string match u_refactor/u_recip/* [[$load getInst] getName]] } {
            return 0
          }
          if { $load eq $d } {
            set own 1
          } elseif { [[$load getInst] findITerm CLK] eq "NULL" } {
            lappend next [$load getInst]
          }
        }
      }
    }
    set front $next
  }
  return $own
}

# the reciprocal's loads of bits 15:0, through repair buffers, scan inputs aside; a load
# behind an inverter or of any other kind has no place in the clamp, and Q_N, which the
# masks of bits 14:8 read, must not reach the reciprocal
set loads {}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set loads $bit {}
  foreach load [respin_pivot_loads [dict get $q $bit]] {
    lassign $load kind iterm
    switch $kind {
      recip - recip_buffer { dict lappend loads $bit $iterm }
      scan {}
      default {
        if { [clamp_hold_logic $iterm [dict get $pivot $bit]] } {
          continue
        }
        error "pivot bit $bit: load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($kind) is not in the clamp's map"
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

# clamped bits, each by a drive-4 gate that takes the bit's load in the reciprocal: 15 set,
# 14:8 cleared on Q_N, 7:0 cleared on Q
proc clamp_bit { bit net } {
  foreach iterm [dict get $::loads $bit] {
    respin_connect $iterm $net
  }
}
set name {u_refactor/pivot_clamped\[15\]}
clamp_bit 15 [clamp_gate clamp_15 or2_4 [list [dict get $pivot 15] [respin_driver $small]] \
  [list A [dict get $q 15] B $small] $name]
for {set bit 14} {$bit >= 8} {incr bit -1} {
  set name "u_refactor/pivot_clamped\\\[$bit\\\]"
  set anchors [list [dict get $pivot $bit] [respin_driver $small]]
  if { [clamp_q_n $bit] ne "NULL" } {
    clamp_bit $bit [clamp_gate clamp_$bit nor2_4 $anchors [list A [clamp_inverted $bit] B $small] $name]
  } else {
    # no Q_N, or a barred one, and no and2 left in the clusters: a group mux keeps Q unless
    # small, on its tie net
    clamp_bit $bit [clamp_gate clamp_$bit mux2_1 $anchors [list A0 [dict get $q $bit] S $small] $name spare_g*]
  }
}
set small_n [clamp_gate small_n inv_2 [list [respin_driver $small]] [list A $small] u_refactor/pivot_small_n]
# the cluster beside the register holds exactly eight and2_4, so once a routing attempt bars
# one, a bit takes the group mux of bits 14:8 in its place
for {set bit 7} {$bit >= 0} {incr bit -1} {
  set name "u_refactor/pivot_clamped\\\[$bit\\\]"
  if { [catch { clamp_gate clamp_$bit and2_4 [list [dict get $pivot $bit] [respin_driver $small_n]] \
                  [list A [dict get $q $bit] B $small_n] $name } net] } {
    if { ![string match "no free *" $net] } {
      error $net
    }
    puts "clamp_$bit: $net; a group mux in its place"
    set net [clamp_gate clamp_$bit mux2_1 [list [dict get $pivot $bit] [respin_driver $small]] \
      [list A0 [dict get $q $bit] S $small] $name spare_g*]
  }
  clamp_bit $bit $net
}

set misses [respin_check_clamp]
puts "clamp: logic misses over 2048 pivot values: $misses"
if { $misses > 0 } {
  error "the clamp's gates do not give the clamped pivot"
}

respin_finish clamp
