# spare-cell map after legalization: instance, group, master, x and y of the lower left corner in um
set map [open $::env(REPORTS_DIR)/spare_map.txt w]
puts $map "instance group master x_um y_um"
foreach inst [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [[ord::get_db_block] getInsts]] {
  if { [regexp {^(spare_g[0-9]+)_} [$inst getName] -> group] } {
    lassign [$inst getLocation] x y
    puts $map [format "%s %s %s %.3f %.3f" [$inst getName] $group [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
close $map
