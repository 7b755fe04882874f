source $::env(LMM_ROOT)/flow/spare_lib.tcl

# The flow sources this file inside a proc, so the state that the cover procs share is
# linked to global variables.
upvar #0 spare_reach reach spare_pitch_x pitch_x spare_pitch_y pitch_y spare_origin_x origin_x spare_origin_y origin_y
upvar #0 spare_cell_x cell_x spare_cell_y cell_y spare_cell_bins cell_bins spare_cell_done cell_done
upvar #0 spare_remaining remaining spare_sites sites
global spare_gain

set block [ord::get_db_block]
set db [ord::get_db]
set radius [ord::microns_to_dbu $::env(LMM_SPARE_RADIUS)]

# groups are placed for a radius 6 um short of the limit, since legalization moves them
set reach [expr { $radius - [ord::microns_to_dbu 6.0] }]

# clock and synchronized reset for the spare flops
set clock_net [[$block findBTerm clk] getNet]
set reset_net ""
foreach inst [$block getInsts] {
  if { ![string match "u_rst_sync*" [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      foreach load [$net getITerms] {
        if { ![string match "u_rst_sync*" [[$load getInst] getName]] } {
          set reset_net $net
        }
      }
    }
  }
}
if { $reset_net == "" } {
  utl::error FLW 921 "no synchronized reset net found for the spare flops"
}
puts "spares: clock [$clock_net getName], reset [$reset_net getName]"

spare_rows_init $block
set layout [spare_layout $db $::spare_roles]

# Logic cells, binned by the reach. Repair buffers over a macro or its halo are not
# legalized yet, so each is counted at the nearest point on a row, where legalization
# will move it.
set cell_x {}
set cell_y {}
set cell_names {}
set off_rows 0
array unset cell_bins
foreach inst [$block getInsts] {
  if { [spare_is_logic $inst] } {
    lassign [spare_centre $inst] x y
    set point [spare_on_rows $x $y]
    if { $point != [list $x $y] } {
      lassign $point x y
      incr off_rows
    }
    lappend cell_bins([expr { $x / $reach }],[expr { $y / $reach }]) [llength $cell_x]
    lappend cell_x $x
    lappend cell_y $y
    lappend cell_names [$inst getName]
  }
}

# Candidate sites lie on a grid of 22 sites by 4 rows (10.12 by 10.88 um), at the centre
# of a row. The gain of a site is the number of uncovered cells within reach of it.
set pitch_x [expr { 22 * $::spare_site_width }]
set pitch_y [expr { 4 * $::spare_row_height }]
set origin_x [[$block getCoreArea] xMin]
set origin_y [expr { $::spare_row_base + $::spare_row_height / 2 }]

proc spare_scatter { x y delta } {
  upvar #0 spare_gain gain spare_reach reach spare_pitch_x pitch_x spare_pitch_y pitch_y spare_origin_x origin_x spare_origin_y origin_y
  set limit [expr { $reach * $reach }]
  set first [expr { int(ceil(double($x - $reach - $origin_x) / $pitch_x)) }]
  set last [expr { int(floor(double($x + $reach - $origin_x) / $pitch_x)) }]
  for { set i $first } { $i <= $last } { incr i } {
    set dx [expr { $origin_x + $i * $pitch_x - $x }]
    set span [expr { sqrt(max(0, $limit - $dx * $dx)) + 1 }]
    set low [expr { int(ceil(($y - $span - $origin_y) / $pitch_y)) }]
    set high [expr { int(floor(($y + $span - $origin_y) / $pitch_y)) }]
    for { set j $low } { $j <= $high } { incr j } {
      set dy [expr { $origin_y + $j * $pitch_y - $y }]
      if { $dx * $dx + $dy * $dy <= $limit } {
        incr gain($i,$j) $delta
      }
    }
  }
}

set start [clock milliseconds]
array unset spare_gain
foreach x $cell_x y $cell_y {
  spare_scatter $x $y 1
}
array unset buckets
set top 0
foreach key [lsort -dictionary [array names spare_gain]] {
  lappend buckets($spare_gain($key)) $key
  set top [expr { max($top, $spare_gain($key)) }]
}

# mark the cells within reach of a taken site and take them off every other site's gain
proc spare_take { x y } {
  upvar #0 spare_cell_x cell_x spare_cell_y cell_y spare_cell_bins cell_bins spare_cell_done cell_done spare_reach reach spare_remaining remaining
  set limit [expr { $reach * $reach }]
  set column [expr { $x / $reach }]
  set row [expr { $y / $reach }]
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key "[expr { $column + $i }],[expr { $row + $j }]"
      if { ![info exists cell_bins($key)] } {
        continue
      }
      foreach index $cell_bins($key) {
        if { [info exists cell_done($index)] } {
          continue
        }
        set cx [lindex $cell_x $index]
        set cy [lindex $cell_y $index]
        if { ($cx - $x) * ($cx - $x) + ($cy - $y) * ($cy - $y) <= $limit } {
          set cell_done($index) 1
          incr remaining -1
          spare_scatter $cx $cy -1
        }
      }
    }
  }
}

# greedy cover: the site with the largest gain first; gains only fall, so a site whose
# bucket is out of date moves down to its present gain before it is compared again
array unset cell_done
set remaining [llength $cell_x]
set sites {}
while { $remaining > 0 && $top > 0 } {
  if { ![info exists buckets($top)] || [llength $buckets($top)] == 0 } {
    incr top -1
    continue
  }
  set key [lindex $buckets($top) end]
  set buckets($top) [lreplace $buckets($top)[set buckets($top) {}] end end]
  set gain $spare_gain($key)
  if { $gain < $top } {
    if { $gain > 0 } {
      lappend buckets($gain) $key
    }
    continue
  }
  lassign [split $key ,] i j
  set x [expr { $origin_x + $i * $pitch_x }]
  set y [expr { $origin_y + $j * $pitch_y }]
  if { ![spare_fits $layout $x $y] } {
    continue
  }
  lappend sites [list $x $y]
  spare_take $x $y
}
set greedy [llength $sites]

# cells that no fitting grid site reaches get a group of their own close by
for { set index 0 } { $index < [llength $cell_x] } { incr index } {
  if { [info exists cell_done($index)] } {
    continue
  }
  set x [lindex $cell_x $index]
  set y [lindex $cell_y $index]
  set site [spare_fit_near $layout $x $y $reach]
  if { $site == "" } {
    utl::error FLW 922 [format "no room for a spare group within reach of %s at (%.1f, %.1f)" [lindex $cell_names $index] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  lappend sites $site
  spare_take {*}$site
}
puts [format "spares: %d groups, %d of them for cells off the grid cover, %d cells counted at the nearest row, in %.1f s" \
  [llength $sites] [expr { [llength $sites] - $greedy }] $off_rows [expr { ([clock milliseconds] - $start) / 1000.0 }]]

# make the groups, inputs tied low, flops on the ungated clock
set group 0
set spare_cells {}
foreach site $sites {
  set prefix [format "spare_g%03d" $group]
  lappend spare_cells {*}[spare_group_add $block $layout $prefix {*}$site $clock_net $reset_net]
  incr group
}

# The pivot clamp of the next stepping needs about 25 gates (a four-input AND and NOR on
# each polarity of pivot bits 22:15, and masks on bits 15:0), more than the groups within
# reach hold, and the path into the reciprocal has little slack to spare for long wires.
# Three clusters of the gates it needs go beside the pivot register. The test reads the
# flops' lightly loaded Q_N, and the per-bit masks have drive 4, since each takes a pivot
# bit's whole load in the reciprocal (about 125 fF): with drive-1 masks and the test on Q
# the clamp missed setup by 3.061 ns on the base of run clean-4 (run respin-try4).
set pivot_x 0
set pivot_y 0
set pivot_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^u_refactor/pivot\\?\[[0-9]+\\?\]} [$inst getName]] } {
    lassign [spare_centre $inst] x y
    incr pivot_x $x
    incr pivot_y $y
    incr pivot_flops
  }
}
if { $pivot_flops != 24 } {
  utl::error FLW 924 "expected 24 pivot flip-flops for the clamp spares, found $pivot_flops"
}
set pivot_x [expr { $pivot_x / $pivot_flops }]
set pivot_y [expr { $pivot_y / $pivot_flops }]
set clusters {
  {and4a sky130_fd_sc_hd__and4_1 and4b sky130_fd_sc_hd__and4_1 nor4a sky130_fd_sc_hd__nor4_1
   nor4b sky130_fd_sc_hd__nor4_1 and2a sky130_fd_sc_hd__and2_1 and2b sky130_fd_sc_hd__and2_1
   mux2 sky130_fd_sc_hd__mux2_1 buf0 sky130_fd_sc_hd__buf_8 inv0 sky130_fd_sc_hd__inv_2
   or2a sky130_fd_sc_hd__or2_4 tie sky130_fd_sc_hd__conb_1}
  {nor2a sky130_fd_sc_hd__nor2_4 nor2b sky130_fd_sc_hd__nor2_4 nor2c sky130_fd_sc_hd__nor2_4
   nor2d sky130_fd_sc_hd__nor2_4 nor2e sky130_fd_sc_hd__nor2_4 nor2f sky130_fd_sc_hd__nor2_4
   nor2g sky130_fd_sc_hd__nor2_4 nor2h sky130_fd_sc_hd__nor2_4 tie sky130_fd_sc_hd__conb_1}
  {and2a sky130_fd_sc_hd__and2_4 and2b sky130_fd_sc_hd__and2_4 and2c sky130_fd_sc_hd__and2_4
   and2d sky130_fd_sc_hd__and2_4 and2e sky130_fd_sc_hd__and2_4 and2f sky130_fd_sc_hd__and2_4
   and2g sky130_fd_sc_hd__and2_4 and2h sky130_fd_sc_hd__and2_4 tie sky130_fd_sc_hd__conb_1}
}
set cluster 0
foreach roles $clusters {
  set cluster_layout [spare_layout $db $roles]
  set offset [expr { ($cluster - 1) * 2 * $::spare_row_height }]
  set site [spare_fit_near $cluster_layout $pivot_x [expr { $pivot_y + $offset }] [ord::microns_to_dbu 40.0]]
  if { $site == "" } {
    utl::error FLW 925 "no room for pivot clamp spares within 40 um of the pivot register"
  }
  lappend spare_cells {*}[spare_group_add $block $cluster_layout "spare_r$cluster" {*}$site "" ""]
  incr cluster
}
puts [format "spares: %d clamp clusters beside the pivot register at (%.1f, %.1f)" $cluster \
  [ord::dbu_to_microns $pivot_x] [ord::dbu_to_microns $pivot_y]]
global_connect

# the tree builder needs the flops free, the rest stays as built
set_dont_touch [get_cells $spare_cells]

puts [format "spares: %d groups for %d logic cells within %.0f um" $group [llength $cell_x] [ord::dbu_to_microns $radius]]
