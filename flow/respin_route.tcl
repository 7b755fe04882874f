# Routing of a respin change: LMM_RESPIN_IN, with the nets that the change touched listed in
# LMM_RESPIN_NETS, written as LMM_RESPIN_OUT. Only those nets lose their wires and are routed
# again, in met1 to met4. Cells, fill and the clock tree stay as they are, and no antenna diode
# is inserted. Every other net comes in held as FIXED wiring (respin_hold.py), which the
# detailed router does not rip up; its wiring is still compared with the input, and a net
# that moved fails the step.

# The detailed router's count and report leave out shorts between a touched net and held
# wiring (handoff_overrun_set_n on u_ring/u_regs/_0212_ in the flag of run respin-try5), and
# so does drt::check_drc in the routing session. drt::check_drc in a session that reads the
# written database finds them, so the routed database is checked by this script once more
# with LMM_RESPIN_CHECK set, over the area of every touched net.
if { [info exists ::env(LMM_RESPIN_CHECK)] } {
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
    if { [llength [$net getGuides]] == 0 } {
      continue
    }
    set area {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if { $area eq {} } {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $area x1 y1 x2 y2
      set area [list [expr { min($x1, [$box xMin]) }] [expr { min($y1, [$box yMin]) }] \
        [expr { max($x2, [$box xMax]) }] [expr { max($y2, [$box yMax]) }]]
    }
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
  }
  close $list
  puts "check_drc violations on touched nets: $check_violations, others in their areas: [expr { [dict size $found] - $check_violations }]"
  exit 0
}

source $::env(LMM_ROOT)/flow/respin_lib.tcl
respin_read
set start [clock seconds]

set touched {}
set list [open $::env(LMM_RESPIN_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  set net [$::block findNet $name]
  if { $net ne "NULL" } {
    dict set touched $name $net
  }
}
close $list
puts "nets to route: [dict size $touched]"

# wiring of every net as it stands
proc respin_wiring { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    set print {}
  } else {
    set print [list [$wire length]]
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend print [$wire getOpcode $i] [$wire getData $i]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr { [$box isVia] ? [$box getViaXY] : [[$box getTechLayer] getName] }]
      lappend print $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $print
}
set before {}
foreach net [$::block getNets] {
  if { ![dict exists $touched [$net getName]] } {
    dict set before [$net getName] [respin_wiring $net]
  }
}

source $::env(LMM_ROOT)/flow/route.tcl
global_route -start_incremental

# The incremental router routes only the nets that are made in its own session: a new net
# of the change, made in an earlier session, kept no global route, and a net whose pins were
# taken off and put back kept its old one. Each touched net is therefore made anew with its
# name, type and pins.
dict for {name net} $touched {
  set type [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  $net rename "${name}_respin_old"
  set new [odb::dbNet_create $::block $name]
  $new setSigType $type
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $new
    $inst setDoNotTouch $kept
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $new
  }
  odb::dbNet_destroy $net
  dict set touched $name $new
}
# The clamp's nets run through the refactorization unit's cluster, where the base's global
# routes already fill the adjusted capacity (GRT-0232 without this). The detailed router has
# the real tracks there and decides.
global_route -end_incremental -allow_congestion

dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set unguided {}
dict for {name net} $touched {
  if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unguided $name
  }
}
if { [llength $unguided] > 0 } {
  error "[llength $unguided] nets to route have no global route: $unguided"
}

# a report left by an earlier run is removed, so that the one read below is this run's
set drc [file rootname $::env(LMM_RESPIN_OUT)]_drc.rpt
file delete -force $drc
utl::redirectStringBegin
set failed [catch { detailed_route -droute_end_iter 64 -verbose 1 -output_drc $drc } message]
set output [utl::redirectStringEnd]
puts $output
if { $failed } {
  error "detailed route failed: $message"
}

# The router's own count after its last iteration. Lines of the redirected output can come
# interleaved from two threads (seen as "Number of violatio of violations = 1."), so the
# count is taken only where it follows the start of the last iteration.
set starts [regexp -all -inline -indices -line {^\[INFO DRT-0195\] Start } $output]
set counts [regexp -all -inline -indices -line {^\[INFO DRT-0199\]\s+Number of violations = ([0-9]+)\.\s*$} $output]
set complete [regexp -all -inline -indices -line {^\[INFO DRT-0198\] Complete detail routing\.} $output]
if { [llength $starts] == 0 || [llength $counts] == 0 || [llength $complete] == 0 } {
  error "detailed route output has no iteration start, violation count or completion line"
}
set last_start [lindex $starts end 0]
set last_count [lindex $counts end-1 0]
if { $last_count < $last_start || [lindex $complete end 0] < $last_count } {
  error "detailed route output has no readable violation count for its last iteration"
}
set router_violations [string range $output {*}[lindex $counts end]]

# the report, empty on a clean run, must name each violation that the router counted
if { ![file exists $drc] } {
  error "detailed route wrote no report $drc"
}
set report [open $drc]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type:} $text]
if { $violations == 0 && [string trim $text] ne "" } {
  error "no violation read from $drc, which is not empty"
}
puts "detailed route violations: $router_violations counted by the router, $violations in $drc"
if { $router_violations != $violations } {
  error "the router counted $router_violations violations and its report holds $violations"
}

set antennas [check_antennas -report_file [file rootname $::env(LMM_RESPIN_OUT)]_antenna.rpt]
puts "antenna violations: $antennas"
puts [format "routed in %d s" [expr { [clock seconds] - $start }]]

# cells and other nets against the input
set moved {}
set clock_moved {}
foreach net [$::block getNets] {
  set name [$net getName]
  if { [dict exists $touched $name] } {
    continue
  }
  if { ![dict exists $before $name] || [dict get $before $name] ne [respin_wiring $net] } {
    lappend moved $name
    if { [$net getSigType] eq "CLOCK" } {
      lappend clock_moved $name
    }
  }
}
set list [open [file rootname $::env(LMM_RESPIN_OUT)]_moved.txt w]
foreach name $moved {
  puts $list $name
}
close $list
puts "other nets whose wiring changed: [llength $moved], clock nets among them: [llength $clock_moved] $clock_moved"
set cells 0
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if { ![dict exists $::respin_cells $name] || [dict get $::respin_cells $name] ne [respin_cell_state $inst] } {
    incr cells
  }
}
if { $cells > 0 || [llength [$::block getInsts]] != [dict size $::respin_cells] } {
  error "$cells cells changed in routing"
}

# the written database in a session of its own
set unchecked [file rootname $::env(LMM_RESPIN_OUT)]_unchecked.odb
write_db $unchecked
set ::env(LMM_RESPIN_CHECK) $unchecked
if { [catch { exec openroad -exit -no_init -threads [ord::thread_count] [info script] 2>@ stderr } output] } {
  error "check_drc session failed: $output"
}
unset ::env(LMM_RESPIN_CHECK)
if { ![regexp -line {^check_drc violations on touched nets: ([0-9]+),.*$} $output line check_violations] } {
  error "check_drc session printed no count:\n$output"
}
puts $line

if { $violations > 0 || $check_violations > 0 || $antennas > 0 || [llength $moved] > 0 } {
  file rename -force $unchecked [file rootname $::env(LMM_RESPIN_OUT)]_failed.odb
  error "routing left $violations violations, $check_violations violations on touched nets found by\
    check_drc and $antennas antenna violations, and moved [llength $moved] held nets"
}
file rename -force $unchecked $::env(LMM_RESPIN_OUT)
