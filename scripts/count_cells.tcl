set database $::env(LMM_SYNTH_ODB)
set count_file $::env(LMM_COUNT_FILE)
if { ![file exists $database] } {
  puts "count_cells: $database does not exist"
  exit 1
}
read_db $database

set counts [dict create all 0 buffers 0 ties 0 macros 0 clock_gates 0 flops 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  dict incr counts all
  if { [[$inst getMaster] getType] == "BLOCK" } {
    dict incr counts macros
  } elseif { [regexp {__(clk)?buf_|__dlygate|__clkdlybuf} $master] } {
    dict incr counts buffers
  } elseif { [string match *__conb_* $master] } {
    dict incr counts ties
  } elseif { [string match *dlclkp* $master] } {
    dict incr counts clock_gates
  } elseif { [regexp {__s?e?df[a-z]*_[0-9]+$} $master] } {
    dict incr counts flops
  }
}
if { [dict get $counts all] == 0 } {
  puts "count_cells: no cells in $database"
  exit 1
}

# logic cells: everything but buffers, ties and macros
set logic [expr { [dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros] }]
set out [open $count_file w]
puts $out "database $database"
puts $out "logic_cells $logic"
dict for { name value } $counts {
  puts $out "$name $value"
}
close $out
puts "count_cells: $logic logic cells ([dict get $counts flops] flops, [dict get $counts clock_gates] clock gates), without [dict get $counts buffers] buffers, [dict get $counts ties] ties and [dict get $counts macros] macros"
