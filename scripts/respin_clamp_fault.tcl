# Planted fault for the clamp's logic check (respin_check_clamp in flow/respin_lib.tcl): on the
# clamped database LMM_RESPIN_IN, one load in the reciprocal of u_refactor/pivot_clamped[BIT]
# (LMM_FAULT_BIT, default 3) is moved back to the pivot register's Q, as a clamp script that
# missed a load would leave it. The check must count at least one miss, or this script fails.
source $::env(LMM_ROOT)/flow/respin_lib.tcl
respin_read
set bit [expr { [info exists ::env(LMM_FAULT_BIT)] ? $::env(LMM_FAULT_BIT) : 3 }]
set clean [respin_check_clamp]
puts "clamp fault: misses on the database as built: $clean"
if { $clean != 0 } {
  error "the clamped database already fails the check"
}
set clamped [respin_net "u_refactor/pivot_clamped\\\[$bit\\\]"]
set register "NULL"
foreach inst [$::block getInsts] {
  if { [regexp "^u_refactor/pivot\\\\?\\\[$bit\\\\?\\\]" [$inst getName]] } {
    set register $inst
  }
}
if { $register eq "NULL" } {
  error "no pivot register for bit $bit"
}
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
respin_connect $moved [[$register findITerm Q] getNet]
puts "clamp fault: [[$moved getInst] getName]/[[$moved getMTerm] getName] moved back to [$register getName]/Q"
set misses [respin_check_clamp]
puts "clamp fault: misses with the planted fault: $misses"
if { $misses == 0 } {
  error "the clamp check passed a reciprocal load left on the unclamped pivot"
}
puts "clamp fault: caught"
