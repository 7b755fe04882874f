# clock arrival at every register and SRAM clock pin of a base and a respin at one corner:
# LMM_CORNER, LMM_BASE_ODB, LMM_BASE_SPEF, LMM_RESPIN_ODB, LMM_RESPIN_SPEF, LMM_ARRIVALS_DIR

# OpenROAD holds one database per session (ORD-0047), so each database is timed in a session
# of its own, started from this one with LMM_ARRIVALS_ODB set, and this one compares the lists.
set corner $::env(LMM_CORNER)
set edge [expr { [string match ss_* $corner] ? "max" : "min" }]

if { [info exists ::env(LMM_ARRIVALS_ODB)] } {
  set libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  read_liberty $libs/sky130_fd_sc_hd__$corner.lib
  foreach view [glob $::env(LMM_VIEWS_DIR)/*.lib] {
    read_liberty $view
  }
  read_db $::env(LMM_ARRIVALS_ODB)

  # func mode as sign-off reads it
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  source $::env(LMM_ROOT)/constraints/lmm.sdc
  read_spef $::env(LMM_ARRIVALS_SPEF)
  sta::with_output_to_variable text { report_parasitic_annotation }
  if { ![regexp {Found ([0-9]+) unannotated drivers} $text all unannotated]
       || ![regexp {Found ([0-9]+) partially unannotated drivers} $text all partial] } {
    error "no count of unannotated drivers in:\n$text"
  }
  puts "unannotated drivers: $unannotated, partially unannotated: $partial"

  # register clock pins, and the SRAM clock pins by name in case all_registers leaves them out
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach name {clk0 clk1} {
        set pin [get_pins "[$inst getName]/$name"]
        if { [llength $pin] != 1 } {
          error "no clock pin $name on [$inst getName]"
        }
        dict set sinks [get_full_name $pin] $pin
        incr macros
      }
    }
  }

  set out [open $::env(LMM_ARRIVALS_OUT) w]
  puts $out [list unannotated $unannotated]
  puts $out [list partially_unannotated $partial]
  set missing 0
  dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_${edge}_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      puts "no arrival at $name: '$arrival'"
      set arrival none
      incr missing
    } else {
      set arrival [format %.6f $arrival]
    }
    puts $out [list $name $arrival]
  }
  close $out
  puts "sinks: [dict size $sinks], SRAM clock pins among them $macros, without arrival $missing"
  exit 0
}

# each side in its own session
set folder $::env(LMM_ARRIVALS_DIR)
file mkdir $folder
foreach side {base respin} {
  set upper [string toupper $side]
  set ::env(LMM_ARRIVALS_ODB) $::env(LMM_${upper}_ODB)
  set ::env(LMM_ARRIVALS_SPEF) $::env(LMM_${upper}_SPEF)
  set ::env(LMM_ARRIVALS_OUT) $folder/${side}_$corner.txt
  file delete -force $::env(LMM_ARRIVALS_OUT)
  puts "$side: $::env(LMM_ARRIVALS_ODB) with $::env(LMM_ARRIVALS_SPEF)"
  if { [catch { exec openroad -exit -no_init -threads [ord::thread_count] [info script] \
                  >@ stdout 2>@ stderr } message] } {
    puts "clock-arrivals: FAIL $corner: the $side session failed: $message"
    exit 1
  }
  unset ::env(LMM_ARRIVALS_ODB)
}

# arrivals by sink name
set failures {}
foreach side {base respin} {
  set path $folder/${side}_$corner.txt
  if { ![file exists $path] } {
    puts "clock-arrivals: FAIL $corner: no arrivals written to $path"
    exit 1
  }
  set list [open $path]
  set lines [split [string trim [read $list]] "\n"]
  close $list
  set arrivals {}
  foreach line $lines {
    if { [catch { lassign $line name arrival } ] || [llength $line] != 2 } {
      lappend failures "$side: unparsed line '$line'"
      continue
    }
    if { $name in {unannotated partially_unannotated} } {
      dict set annotation $side $name $arrival
      continue
    }
    if { $arrival eq "none" } {
      lappend failures "$side: no arrival at $name"
      continue
    }
    if { ![string is double -strict $arrival] } {
      lappend failures "$side: unparsed line '$line'"
      continue
    }
    dict set arrivals $name $arrival
  }
  if { [dict size $arrivals] == 0 } {
    lappend failures "$side: no sink read from $path"
  }
  set $side $arrivals
}

# Drivers without load (clkload cells, idle spare cells, open Q_N) have no parasitics. A
# respin only takes idle spare cells into use, so its count can only fall.
foreach side {base respin} {
  foreach name {unannotated partially_unannotated} {
    if { ![info exists annotation] || ![dict exists $annotation $side $name] } {
      lappend failures "$side: no count of $name drivers"
    }
  }
}
if { [llength $failures] == 0 } {
  if { [dict get $annotation base partially_unannotated] > 0 || [dict get $annotation respin partially_unannotated] > 0 } {
    lappend failures "partially unannotated drivers: [dict get $annotation base partially_unannotated] in the base,\
      [dict get $annotation respin partially_unannotated] in the respin"
  }
  if { [dict get $annotation respin unannotated] > [dict get $annotation base unannotated] } {
    lappend failures "unannotated drivers: [dict get $annotation base unannotated] in the base,\
      [dict get $annotation respin unannotated] in the respin"
  }
}

# The tolerance (LMM_ARRIVALS_TOLERANCE, in ps) is 1 ps unless given, the precision of the
# project's timing reports. Note that an unchanged tree can still differ by more: the
# respin's new routes couple to the clock nets they pass, and OpenRCX changes those nets'
# coupling and ground capacitance (about 1 fF on three clock nets, up to 4.1 ps at
# ss_100C_1v60 for the flag in run respin-try5).
set tolerance 1.0
if { [info exists ::env(LMM_ARRIVALS_TOLERANCE)] && $::env(LMM_ARRIVALS_TOLERANCE) ne "" } {
  set tolerance $::env(LMM_ARRIVALS_TOLERANCE)
}
if { ![string is double -strict $tolerance] || $tolerance <= 0 } {
  puts "clock-arrivals: FAIL $corner: tolerance '$tolerance' is not a positive number of ps"
  exit 1
}
set largest 0.0
set largest_name -
set over {}
dict for {name value} $base {
  if { ![dict exists $respin $name] } {
    lappend failures "sink $name is missing in the respin"
    continue
  }
  set difference [expr { abs([dict get $respin $name] - $value) * 1000.0 }]
  if { $difference > $largest } {
    set largest $difference
    set largest_name $name
  }
  if { $difference > $tolerance } {
    lappend over [list $name $value [dict get $respin $name] $difference]
  }
}
dict for {name value} $respin {
  if { ![dict exists $base $name] } {
    lappend failures "sink $name is missing in the base"
  }
}

set over [lsort -real -decreasing -index 3 $over]
foreach sink [lrange $over 0 19] {
  lassign $sink name before after difference
  puts [format "%-60s base %.4f respin %.4f ns, %+.1f ps" $name $before $after \
    [expr { ($after - $before) * 1000.0 }]]
}
if { [llength $over] > 0 } {
  lappend failures [format "%d sinks differ by more than %.1f ps" [llength $over] $tolerance]
}
foreach failure [lrange $failures 0 19] {
  puts $failure
}
if { [llength $failures] > 0 } {
  puts [format "clock-arrivals: FAIL %s: %d failures, largest difference %.2f ps at %s (tolerance %.1f ps)" \
    $corner [llength $failures] $largest $largest_name $tolerance]
  exit 1
}
puts [format "clock-arrivals: ok %d sinks, largest difference %.2f ps at %s (%s, %s rise, tolerance %.1f ps)" \
  [dict size $base] $largest $largest_name $corner $edge $tolerance]
