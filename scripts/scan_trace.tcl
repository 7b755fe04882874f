set odb_file $::env(LMM_ODB)
set out_dir $::env(LMM_OUT)
set chain_count 20

if { ![file exists $odb_file] } {
  puts "scan-trace: MISS $odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# netlist for the shift simulation, without the cells that have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {tapvpwrvgnd|__fill_|__decap_|__diode_} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/lmm_final.v

proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# clock port behind a clock pin, through buffers, inverters and gates
proc clock_root { net } {
  set name [$net getName]
  if { [info exists ::clock_roots($name)] } {
    return $::clock_roots($name)
  }
  set root ""
  set driver [net_driver $net]
  if { [string match *dbBTerm $driver] } {
    set root [$driver getName]
  } elseif { $driver != "" } {
    foreach pin {CLK GATE A} {
      set input [[$driver getInst] findITerm $pin]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        set root [clock_root [$input getNet]]
        break
      }
    }
  }
  set ::clock_roots($name) $root
  return $root
}

# chain steps on a net: scan inputs of flops, the output port, and the same through
# buffers and inverters, each with the number of inversions on the way
proc chain_loads { net port_name parity depth } {
  set loads {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == $port_name } {
      lappend loads [list port $parity]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SCD" } {
      lappend loads [list $inst $parity]
    } elseif { $pin == "D" && [regexp {__dl[a-z]*tp_} $master] } {
      lappend loads [list $inst $parity]
    } elseif { $pin == "A" && $depth < 16 && [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master] } {
      set step [expr { [string match *inv* $master] ? 1 : 0 }]
      set output [$inst findITerm Y]
      if { $output == "NULL" } {
        set output [$inst findITerm X]
      }
      if { [$output getNet] != "NULL" } {
        lappend loads {*}[chain_loads [$output getNet] $port_name [expr { $parity ^ $step }] [expr { $depth + 1 }]]
      }
    }
  }
  return $loads
}

set report [open $out_dir/chains.txt w]
set lengths [open $out_dir/chains.hex w]
set misses 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  set length 0
  set parity 0
  set clocks {}
  set problem ""
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    set problem "scan_in\[$chain\] has no net"
  } else {
    set net [$port getNet]
    while { 1 } {
      set loads [chain_loads $net $out_name $parity 0]
      set ends [lsearch -all -inline -index 0 $loads port]
      if { [llength $ends] > 0 } {
        set parity [lindex $ends 0 1]
        break
      }
      if { [llength $loads] != 1 } {
        set problem "forks or stops after $length cells ([llength $loads] scan loads on [$net getName])"
        break
      }
      lassign [lindex $loads 0] inst parity

      # a lockup latch passes the bit within the cycle, so it adds no length
      if { ![regexp {__dl[a-z]*_} [[$inst getMaster] getName]] } {
        incr length
      }
      if { $length > 5000 } {
        set problem "runs past 5000 cells, so it loops"
        break
      }
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin == "NULL" } {
        set clock_pin [$inst findITerm GATE]
      }
      if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
        lappend clocks none
      } else {
        lappend clocks [clock_root [$clock_pin getNet]]
      }
      set output [$inst findITerm Q]
      if { $output == "NULL" } {
        set output [$inst findITerm Q_N]
        set parity [expr { $parity ^ 1 }]
      }
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        set problem "stops at [$inst getName]"
        break
      }
      set net [$output getNet]
    }
  }
  set clocks [lsort -unique $clocks]
  if { $problem == "" && [llength $clocks] != 1 } {
    set problem "clocked by [join $clocks { and }]"
  }
  if { $problem == "" && [lsearch {clk ring_clk} [lindex $clocks 0]] < 0 } {
    set problem "clocked by '[lindex $clocks 0]'"
  }

  # the bench takes length, clock (1 for ring_clk) and inversion; length 0 marks an untraced chain
  if { $problem == "" } {
    puts $report [format "chain %2d traced %4d cells, clock %s, inverted %d" $chain $length [lindex $clocks 0] $parity]
    puts $lengths [format "%04x_%d_%d" $length [expr { [lindex $clocks 0] == "ring_clk" }] $parity]
  } else {
    puts $report [format "chain %2d MISS %s" $chain $problem]
    puts $lengths [format "%04x_%d_%d" 0 0 0]
    incr misses
  }
}
close $report
close $lengths
puts "scan-trace: $misses of $chain_count chains not traced, on $odb_file"
exit [expr { $misses > 0 }]
