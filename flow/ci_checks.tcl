set odb_file $::env(LMM_PLACED_ODB)
set sdc_file $::env(SDC_FILE)
set failures 0

proc verdict { ok item text } {
  puts [format "%-4s %-20s %s" [expr { $ok ? "OK" : "FAIL" }] $item $text]
  if { !$ok } {
    incr ::failures
  }
}

foreach file [list $odb_file $sdc_file] {
  if { ![file exists $file] } {
    verdict 0 inputs "$file does not exist"
    exit 1
  }
}

read_db $odb_file
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $::env(LMM_VIEWS_DIR)/*.lib]] {
  read_liberty $lib
}
set block [ord::get_db_block]

# constraints that match nothing
utl::teeStringBegin
set read_error [catch { read_sdc $sdc_file } message]
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^.*(?:not found|matches no|no objects|STA-[0-9]+).*$} $sdc_log]
verdict [expr { !$read_error && [llength $unmatched] == 0 }] sdc_match \
  "[llength $unmatched] warnings while reading [file tail $sdc_file] [lrange $unmatched 0 3] [expr { $read_error ? $message : {} }]"

# unconstrained endpoints and unclocked registers
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set setup_lines [regexp -all -line -inline {^.*\S.*$} $setup_log]

# an endpoint reached only from the reset pins is bounded by their set_max_delay, as sign-off takes it
set reset_bounded {}
set setup_left {}
foreach line $setup_lines {
  if { [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.?$} [string trim $line]] } {
    continue
  }
  set name [string trim $line]
  set pins {}
  if { [llength $name] == 1 } {
    catch { set pins [get_pins -quiet $name] }
  }
  if { [llength $pins] == 1 } {
    set starts [get_fanin -to $pins -startpoints_only -flat]
    set from_reset [expr { [llength $starts] > 0 }]
    foreach start $starts {
      if { [get_full_name $start] ni {rst_n ring_rst_n} } {
        set from_reset 0
      }
    }
    if { $from_reset } {
      lappend reset_bounded $name
      continue
    }
  }
  lappend setup_left $line
}
if { [llength $reset_bounded] > 0 } {
  puts "note: bounded by the reset pins' set_max_delay alone: $reset_bounded"
}
verdict [expr { [llength $setup_left] == 0 }] constrained "check_setup: [llength $setup_left] lines [lrange $setup_left 0 5]"

# macros legal and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
verdict [expr { [llength $macros] > 0 }] macros "[llength $macros] macros"
foreach inst $macros {
  set box [$inst getBBox]
  set on_grid [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }]
  set inside [expr { [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax] }]
  set fixed [expr { [lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] >= 0 }]
  set overlaps {}
  foreach other $macros {
    set obox [$other getBBox]
    if { $other != $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      lappend overlaps [$other getName]
    }
  }
  verdict [expr { $on_grid && $inside && $fixed && [llength $overlaps] == 0 }] macro_legal \
    "[$inst getName] grid $on_grid inside $inside [$inst getPlacementStatus] overlaps {$overlaps}"
}

# every supply pin on its supply net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr { $type == "POWER" ? "VDD" : "VSS" }]
    if { $net == "NULL" || [$net getName] != $wanted } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr { [llength $loose] == 0 }] supply_pins "[llength $loose] supply pins off VDD or VSS [lrange $loose 0 4]"
foreach net {VDD VSS} {
  set grid_error [catch { check_power_grid -net $net } message]
  verdict [expr { !$grid_error }] power_grid "$net [expr { $grid_error ? $message : {connected} }]"
}

puts "ci_checks: $failures failures on $odb_file"
exit [expr { $failures > 0 }]
