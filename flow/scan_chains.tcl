set block [ord::get_db_block]
set max_length 600
set chain_plan {clk 18 ring_clk 2}

proc is_scan_flop { inst } {
  return [regexp {__s(e)?df[a-z]*_[0-9]+$} [[$inst getMaster] getName]]
}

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

# the clock port behind a clock pin, through buffers, inverters and gates
proc clock_root { net } {
  if { [info exists ::scan_clock_root([$net getName])] } {
    return $::scan_clock_root([$net getName])
  }
  set root ""
  set driver [net_driver $net]
  if { $driver == "" } {
    set root ""
  } elseif { [string match *dbBTerm $driver] } {
    set root [$driver getName]
  } else {
    set inst [$driver getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        set root [clock_root [$input getNet]]
        break
      }
    }
  }
  set ::scan_clock_root([$net getName]) $root
  return $root
}

# the net a port reaches the core on, past any port buffer
proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $bterm connect $net
  }
  if { [$bterm getIoType] == "INPUT" } {
    set loads [$net getITerms]
    if { [llength $loads] == 1 && [string match *__buf_* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      set buffered [[[lindex $loads 0] getInst] findITerm X]
      if { [$buffered getNet] != "NULL" } {
        return [$buffered getNet]
      }
    }
  }
  return $net
}

proc output_net { inst } {
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" } {
      if { [$iterm getNet] == "NULL" } {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
      }
      return [$iterm getNet]
    }
  }
  utl::error FLW 931 "[$inst getName] has no output for its chain"
}

# flops by clock domain, in serpentine order over bands of the core
set band [ord::microns_to_dbu 100.0]
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr { $clock_net == "NULL" ? "" : [clock_root $clock_net] }]
  if { ![dict exists $chain_plan $domain] } {
    utl::error FLW 932 "[$inst getName] is clocked from '$domain', which has no chains"
  }
  lassign [$inst getLocation] x y
  set row [expr { $y / $band }]
  set key [expr { $row % 2 ? -$x : $x }]
  lappend flops($domain) [list $row $key $inst]
}

set chain 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set scan_enable [port_net scan_en]
foreach { domain count } $chain_plan {
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $flops($domain)]] { lindex $item 2 }]
  set total [llength $ordered]
  if { $total > $count * $max_length } {
    utl::warn FLW 933 "$total flops of $domain do not fit $count chains of $max_length, so its chains run longer"
  }
  for { set i 0 } { $i < $count } { incr i } {
    set first [expr { $i * $total / $count }]
    set last [expr { ($i + 1) * $total / $count - 1 }]
    set members [lrange $ordered $first $last]

    # a chain must not end on a synchronizer's first stage, so such a tail moves to the head
    while { [string match *stage1* [[lindex $members end] getName]] } {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SCE] disconnect
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] disconnect
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }

    # the port leaves its tie or buffer, which goes when nothing else uses it
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous
    if { $old_net != "NULL" && [llength [$old_net getITerms]] <= 1 } {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
            set used 1
          }
        }
        if { !$used } {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old_net
    }

    puts $report [format "chain %2d %-8s %4d flops, %s to %s" $chain $domain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
  }
}
close $report
puts "scan: $chain chains stitched, see $::env(REPORTS_DIR)/scan_chains.txt"
