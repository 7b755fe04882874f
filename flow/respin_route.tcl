# Checks of a routed respin change (respin_route.py): LMM_RESPIN_CHECK, with the nets that the
# change touched listed in LMM_RESPIN_NETS, is written as LMM_RESPIN_OUT only if drt::check_drc
# finds no violation on a touched net over the box of its pins grown by 10 um, and
# check_antennas finds no violation anywhere. It runs at the end of each routing attempt
# (respin.mk); a violation on a touched net is written as a marker to LMM_RESPIN_DRC, in the
# form of the router's report, for the exclude step of respin_route.py.
#
# The detailed router's count and report once left out shorts between a touched net and held
# wiring (handoff_overrun_set_n on u_ring/u_regs/_0212_ in the flag of run respin-try5, when
# held wiring was of type FIXED), and so did drt::check_drc in the routing session. This
# check therefore runs in a session of its own that reads the written database; a short
# planted on held wiring over a touched pin failed here (11 markers).
read_db $::env(LMM_RESPIN_CHECK)
set block [ord::get_db_block]
set touched {}
set list [open $::env(LMM_RESPIN_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    dict set touched $name $net
  }
}
close $list

set found {}
set index 0
dict for {name net} $touched {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  if { [llength $pins] < 2 } {
    continue
  }
  set grow [expr { 10 * [$block getDbUnitsPerMicron] }]
  set area [list [expr { [tcl::mathfunc::min {*}[lmap box $pins { $box xMin }]] - $grow }] \
    [expr { [tcl::mathfunc::min {*}[lmap box $pins { $box yMin }]] - $grow }] \
    [expr { [tcl::mathfunc::max {*}[lmap box $pins { $box xMax }]] + $grow }] \
    [expr { [tcl::mathfunc::max {*}[lmap box $pins { $box yMax }]] + $grow }]]
  set part [file rootname $::env(LMM_RESPIN_OUT)]_check_[incr index].rpt
  file delete -force $part
  drt::check_drc -box $area -output_file $part
  if { ![file exists $part] } {
    error "check_drc wrote no report for $name"
  }
  set report [open $part]
  set text [read $report]
  close $report
  file delete $part
  set markers [regexp -all -inline -line {^violation type:.*\n\s*srcs:.*\n\s*bbox = .*$} $text]
  if { [llength $markers] != [regexp -all -line {^\s*violation type:} $text]
       || ([llength $markers] == 0 && [string trim $text] ne "") } {
    error "check_drc report for $name not read"
  }
  foreach marker $markers {
    dict set found $marker 1
  }
}
set check_violations 0
set touched_markers {}
set list [open [file rootname $::env(LMM_RESPIN_OUT)]_check_drc.rpt w]
foreach marker [dict keys $found] {
  regexp -line {srcs:(.*)$} $marker all sources
  set own 0
  foreach source [split [string trim $sources] " "] {
    if { [string match net:* $source] && [dict exists $touched [string range $source 4 end]] } {
      set own 1
    }
  }
  puts $list "[expr { $own ? "touched" : "other" }] $marker"
  incr check_violations $own
  if { $own } {
    lappend touched_markers $marker
  }
}
close $list
puts "check_drc violations on touched nets: $check_violations, others in their areas: [expr { [dict size $found] - $check_violations }]"

set antennas [check_antennas -report_file [file rootname $::env(LMM_RESPIN_OUT)]_antenna.rpt]
puts "antenna violations: $antennas"

# antenna markers, one for each violating pin of a touched net; the report of each net is
# read line by line, and a line of another form fails the check
set antenna_markers {}
set touched_antennas 0
dict for {name net} $touched {
  set part [file rootname $::env(LMM_RESPIN_OUT)]_antenna_net.rpt
  file delete -force $part
  set count [check_antennas -net $name -report_file $part]
  if { $count == 0 } {
    file delete -force $part
    continue
  }
  incr touched_antennas $count
  if { ![file exists $part] } {
    error "check_antennas wrote no report for $name"
  }
  set report [open $part]
  set lines [split [read $report] "\n"]
  close $report
  file delete $part
  set pin ""
  set layer ""
  set ratio ""
  set found_pins 0
  foreach line $lines {
    if { [regexp {^Net: (\S+)$} $line all reported] } {
      if { $reported ne $name } {
        error "check_antennas report for $name names net $reported"
      }
    } elseif { [regexp {^\s+Pin:\s+(\S+) \(\S+\)$} $line all pin] } {
    } elseif { [regexp {^\s+Layer: (\S+)$} $line all layer] } {
    } elseif { [regexp {^\s+(Partial|Cumulative) area ratio:\s+([-0-9.]+)$} $line all kind ratio] } {
    } elseif { [regexp {^\s+Required ratio:\s+([-0-9.]+) \(([A-Za-z ]+)\)\s*(\(VIOLATED\))?\s*$} $line all \
                  required kind violated] } {
      if { $violated eq "" } {
        continue
      }
      set iterm "NULL"
      if { [regexp {^(.+)/([^/]+)$} $pin all inst_name mterm_name]
           && [set inst [$block findInst $inst_name]] ne "NULL" } {
        set iterm [$inst findITerm $mterm_name]
      }
      if { $iterm eq "NULL" } {
        error "check_antennas report for $name: pin '$pin' not found"
      }
      set box [$iterm getBBox]
      set unit [$block getDbUnitsPerMicron]
      lappend antenna_markers [format "violation type: antenna, %s %s ratio %s against %s at %s (respin check)\n\tsrcs: net:%s\n\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" \
        $layer [string tolower $kind] $ratio $required $pin $name \
        [expr { double([$box xMin]) / $unit }] [expr { double([$box yMin]) / $unit }] \
        [expr { double([$box xMax]) / $unit }] [expr { double([$box yMax]) / $unit }] $layer]
      incr found_pins
    } elseif { [string trim $line] ne "" } {
      error "check_antennas report for $name: line not read: $line"
    }
  }
  if { $found_pins == 0 } {
    error "check_antennas counted $count violations on $name, and its report marks none"
  }
}
puts "antenna violations on touched nets: $touched_antennas, at [llength $antenna_markers] pins"

# a violation on another net is the base's, which no other choice of spare cells mends, so
# no marker is written and the exclude step finds none
if { $touched_antennas != $antennas } {
  if { [info exists ::env(LMM_RESPIN_DRC)] } {
    close [open $::env(LMM_RESPIN_DRC) w]
  }
  error "check_antennas found [expr { $antennas - $touched_antennas }] antenna violations on nets that the change did not touch"
}

if { $check_violations > 0 || $antennas > 0 } {
  if { [info exists ::env(LMM_RESPIN_DRC)] } {
    set list [open $::env(LMM_RESPIN_DRC) w]
    foreach marker [concat $touched_markers $antenna_markers] {
      puts $list $marker
    }
    close $list
  }
  error "check_drc found $check_violations violations on touched nets, and check_antennas $antennas antenna violations"
}
file rename -force $::env(LMM_RESPIN_CHECK) $::env(LMM_RESPIN_OUT)
