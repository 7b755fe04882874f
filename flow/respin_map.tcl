# spare-cell map of LMM_ODB written as LMM_SPARE_MAP: instance, group, master, x and y of the
# lower left corner in um, and the change that uses the cell (free where none does). The
# changes are read from the lists that respin_flag.tcl and respin_clamp.tcl write
# (LMM_RESPIN_SPARES, none for the base), and each must match the cell's connections.
source $::env(LMM_ROOT)/flow/respin_lib.tcl
set ::env(LMM_RESPIN_IN) $::env(LMM_ODB)
respin_read

set changes {}
foreach file [split [string trim $::env(LMM_RESPIN_SPARES)]] {
  set list [open $file]
  foreach line [split [string trim [read $list]] "\n"] {
    lassign $line name change
    dict set changes $name $change
  }
  close $list
}

set mismatches 0
set map [open $::env(LMM_SPARE_MAP) w]
puts $map "instance group master x_um y_um use"
foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$::block getInsts]] {
  if { ![regexp {^(spare_[gr][0-9]+)_} [$inst getName] all group] } {
    continue
  }
  set use free
  if { [dict exists $changes [$inst getName]] } {
    set use [dict get $changes [$inst getName]]
  }
  if { [respin_group $inst] ne {} && ([respin_free $inst] != ($use eq "free")) } {
    puts "[$inst getName]: listed as $use, connected as [expr { [respin_free $inst] ? {free} : {used} }]"
    incr mismatches
  }
  lassign [$inst getLocation] x y
  puts $map [format "%s %s %s %.3f %.3f %s" [$inst getName] $group [[$inst getMaster] getName] \
    [expr { double($x) / $::dbu }] [expr { double($y) / $::dbu }] $use]
}
close $map

dict for {name change} $changes {
  if { [$::block findInst $name] eq "NULL" } {
    puts "$name: listed for $change and not in the database"
    incr mismatches
  }
}
set groups {}
dict for {name change} $changes {
  regexp {^(spare_[gr][0-9]+)_} $name all group
  dict set groups $change $group 1
}
dict for {change used} $groups {
  puts "$change: [llength [dict keys $used]] groups, [lsort [dict keys $used]]"
}
if { $mismatches > 0 } {
  error "$mismatches spare cells disagree with the change lists"
}
