# Figures of every port in the loaded session, written to LMM_PORT_REPORT: the latest and
# earliest arrival at each output with the start of its path, and for each data input the
# setup and hold that a model would give, which is the path delay less the capture clock
# latency plus the library check (hold the other way round).
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  lappend data_inputs [get_full_name $port]
}

set report [open $::env(LMM_PORT_REPORT) w]
puts $report "# port check value_ns start_or_clock, $::env(LMM_CORNER), $::env(LMM_PORT_NOTE)"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "output"} {
    foreach min_max {max min} {
      set path_end [lindex [find_timing_paths -to $port -path_delay $min_max] 0]
      if {$path_end eq ""} {
        puts $report "$name arrival_$min_max none -"
        continue
      }
      set start [get_full_name [[[$path_end path] start_path] pin]]
      puts $report [format "%s arrival_%s %.4f %s" $name $min_max [expr {[$path_end data_arrival_time] * 1e9}] $start]
    }
  } elseif {$name in $data_inputs} {
    foreach min_max {max min} check {setup hold} {
      set path_end [lindex [find_timing_paths -from $port -path_delay $min_max] 0]
      if {$path_end eq "" || [$path_end is_path_delay] || ![$path_end is_check]} {
        puts $report "$name $check none -"
        continue
      }
      set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
      set latency [$path_end target_clk_delay]
      set margin [$path_end margin]
      if {$check eq "setup"} {
        set value [expr {$data - $latency + $margin}]
      } else {
        set value [expr {$latency - $data + $margin}]
      }
      puts $report [format "%s %s %.4f %s" $name $check [expr {$value * 1e9}] [get_name [$path_end target_clk]]]
    }
  }
}
close $report
