read_db $::env(LMM_ODB)
set block [ord::get_db_block]

# physical-only masters among those placed
set placed {}
foreach inst [$block getInsts] {
  dict incr placed [[$inst getMaster] getName]
}
set physical {}
dict for {name count} $placed {
  set master [[ord::get_db] findMaster $name]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match *decap* $name]} {
    lappend physical $name
  }
}
puts "handoff-netlist: left out [join [lsort $physical] { }]"

write_verilog -remove_cells $physical $::env(LMM_NETLIST)
write_verilog -include_pwr_gnd $::env(LMM_LVS_NETLIST)

# reference for the checks: outline, ports with their pins, placed masters
set ports [open $::env(LMM_PORTS) w]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [$point x] [$point y]
}
puts $ports "outline [$block getDefUnits] $outline"
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $ports "port [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
dict for {name count} $placed {
  puts $ports "master $name [[[ord::get_db] findMaster $name] getType] $count"
}
close $ports
