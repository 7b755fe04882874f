# Planted faults for the clamp's check (respin_check_clamp in flow/respin_lib.tcl) on the
# clamped database LMM_RESPIN_IN. The first moves one reciprocal load of
# u_refactor/pivot_clamped[BIT] (LMM_FAULT_BIT, default 3) back to the pivot register's Q,
# as a clamp that missed a load would leave it. The second moves a load of the register's
# Q outside the reciprocal (its own hold logic, or a scan input) to the clamped net, as the
# clamp of run clean-15 did with the hold gates of bits 6 and 7. The check must count at
# least one miss for each, or this script fails.
source $::env(LMM_ROOT)/flow/respin_lib.tcl
respin_read
set bit [expr { [info exists ::env(LMM_FAULT_BIT)] ? $::env(LMM_FAULT_BIT) : 3 }]
set clean [respin_check_clamp]
puts "clamp fault: misses on the database as built: $clean"
if { $clean != 0 } {
  error "the clamped database already fails the check"
}

proc fault_register { bit } {
  foreach inst [$::block getInsts] {
    if { [regexp "^u_refactor/pivot\\\\?\\\[$bit\\\\?\\\]" [$inst getName]] } {
      return $inst
    }
  }
  error "no pivot register for bit $bit"
}

proc fault_pin { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# reciprocal load left on the pivot
set clamped [respin_net "u_refactor/pivot_clamped\\\[$bit\\\]"]
set pivot [[[fault_register $bit] findITerm Q] getNet]
set moved "NULL"
foreach load [respin_pivot_loads $clamped] {
  if { [lindex $load 0] eq "recip" } {
    set moved [lindex $load 1]
    break
  }
}
if { $moved eq "NULL" } {
  error "pivot_clamped\[$bit\] reaches no reciprocal pin directly"
}
respin_connect $moved $pivot
puts "clamp fault: [fault_pin $moved] moved back to [$pivot getName]"
set misses [respin_check_clamp]
puts "clamp fault: misses with a reciprocal load on the pivot: $misses"
if { $misses == 0 } {
  error "the clamp check passed a reciprocal load left on the unclamped pivot"
}
respin_connect $moved $clamped

# other logic on the clamped pivot, hold logic ahead of a scan input
set moved "NULL"
foreach kind {other scan} {
  for {set other 0} {$other < 16 && $moved eq "NULL"} {incr other} {
    set register [fault_register $other]
    foreach load [respin_pivot_loads [[$register findITerm Q] getNet]] {
      set inst [[lindex $load 1] getInst]
      if { [lindex $load 0] eq $kind && $inst ne $register && [respin_group $inst] eq {} } {
        set moved [lindex $load 1]
        set clamped [respin_net "u_refactor/pivot_clamped\\\[$other\\\]"]
        break
      }
    }
  }
}
if { $moved eq "NULL" } {
  error "pivot bits 15:0 have no load outside the reciprocal to move"
}
respin_connect $moved $clamped
puts "clamp fault: [fault_pin $moved] moved to [$clamped getName]"
set misses [respin_check_clamp]
puts "clamp fault: misses with other logic on the clamped pivot: $misses"
if { $misses == 0 } {
  error "the clamp check passed logic outside the reciprocal on the clamped pivot"
}
puts "clamp fault: caught"
