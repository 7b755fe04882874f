# Port clock scan ahead of the repair round: with the extracted parasitics of LMM_STA_IN
# (LMM_STA_SPEF_MAX, LMM_STA_SPEF_MIN) in func mode, lists in LMM_PORT_CLOCKS each register
# on a port path whose clock arrives more than 0.45 ns before the mean arrival of its
# clock's registers at the slow corner. Signoff holds these registers within 0.5 ns of the
# mean; this scan read 0.024 ns more than signoff for the earliest one (probe eco-probe on the repaired database of eco-1). The
# repair round gives each listed group on a leaf net a delay buffer. Estimated parasitics
# read these arrivals about 0.3 ns closer to the mean, so the scan needs the extracted ones.
source $::env(LMM_ROOT)/flow/sta_setup.tcl
read_spef -corner slow $::env(LMM_STA_SPEF_MAX)
read_spef -corner fast $::env(LMM_STA_SPEF_MIN)
lmm_read_mode func

proc lmm_path_cell { pin } {
  if { [$pin is_top_level_port] } {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc lmm_clock_name { pin } {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    return ""
  }
  return [get_full_name $clocks]
}

proc lmm_clock_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    return ""
  }
  return $arrival
}

# the resets, scan_en and test_mode carry no data
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] ni {rst_n ring_rst_n scan_en test_mode} } {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach end [sta::find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set cell [lmm_path_cell [get_property $end endpoint]]
  if { $cell ne "" } {
    dict set port_registers $cell 1
  }
}
foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set cell [lmm_path_cell [get_property $end startpoint]]
  if { $cell ne "" } {
    dict set port_registers $cell 1
  }
}
puts "registers on port paths: [dict size $port_registers]"
if { [dict size $port_registers] == 0 } {
  error "no register on a port path: the scan found no paths"
}

set out [open $::env(LMM_PORT_CLOCKS) w]
set listed 0
foreach clock [all_clocks] {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical -quiet */CLK] {
    if { [lmm_clock_name $pin] ne [get_full_name $clock] } {
      continue
    }
    set arrival [lmm_clock_arrival $pin]
    if { $arrival eq "" } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count == 0 } {
    error "no register clock pin of [get_full_name $clock] has an arrival"
  }
  set mean [expr { $sum / $count }]
  puts "[get_full_name $clock]: mean arrival [format %.3f $mean] ns over $count registers"
  dict for {name flag} $port_registers {
    set pin [get_pins -quiet "$name/CLK"]
    if { $pin eq "" || [lmm_clock_name $pin] ne [get_full_name $clock] } {
      continue
    }
    set arrival [lmm_clock_arrival $pin]
    if { $arrival ne "" && $arrival < $mean - 0.45 } {
      puts $out $name
      puts "port register $name clocked [format %.3f [expr { $mean - $arrival }]] ns before the mean of [get_full_name $clock]"
      incr listed
    }
  }
}
close $out
puts "port registers listed: $listed"
