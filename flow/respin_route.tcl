# Checks of a routed respin change (respin_route.py): LMM_RESPIN_CHECK, with the nets that the
# change touched listed in LMM_RESPIN_NETS, is written as LMM_RESPIN_OUT only if drt::check_drc
# finds no violation on a touched net over the box of its pins grown by 10 um, and
# check_antennas finds no violation anywhere.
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

set antennas [check_antennas -report_file [file rootname $::env(LMM_RESPIN_OUT)]_antenna.rpt]
puts "antenna violations: $antennas"
if { $check_violations > 0 || $antennas > 0 } {
  error "check_drc found $check_violations violations on touched nets, and check_antennas $antennas antenna violations"
}
file rename -force $::env(LMM_RESPIN_CHECK) $::env(LMM_RESPIN_OUT)

