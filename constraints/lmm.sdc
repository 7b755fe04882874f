# modes: func and shift as signoff sets SIGNOFF_MODE; the flow leaves scan_en and test_mode free
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(LMM_MODE)]} {
  set mode $::env(LMM_MODE)
} else {
  set mode flow
}

if {$mode eq "shift"} {
  set clk_period 40.0
  set ring_period 40.0
} else {
  set clk_period 12.0
  set ring_period 50.0
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
if {$mode eq "func"} {
  # functional mode holds scan and test off
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # scan shift: every flip-flop shifts and the reset synchronizers are bypassed
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # the flow leaves scan_en free so that shift paths get hold repair; test_mode only
  # bypasses the reset synchronizers, which no repair needs
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.010 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so their arcs carry a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# mechanical-model interface, across the die
set mech_inputs [get_ports {mech_state_valid mech_state_pos[*] mech_state_vel[*] mech_thrust_ready}]
set mech_outputs [get_ports {mech_state_ready mech_thrust_valid mech_thrust_data[*]}]
set_input_delay {*}$clk_outside -max 6.0 $mech_inputs
set_input_delay {*}$clk_outside -min 0.0 $mech_inputs
set_output_delay {*}$clk_outside -max 6.0 $mech_outputs
set_output_delay {*}$clk_outside -min 0.0 $mech_outputs

# converter-model interface, adjacent
set cnv_inputs [get_ports {cnv_volt_valid cnv_volt_data[*] cnv_curr_ready}]
set cnv_outputs [get_ports {cnv_volt_ready cnv_curr_valid cnv_curr_data[*]}]
set_input_delay {*}$clk_outside -max 4.2 $cnv_inputs
set_input_delay {*}$clk_outside -min 0.0 $cnv_inputs
set_output_delay {*}$clk_outside -max 4.2 $cnv_outputs
set_output_delay {*}$clk_outside -min 0.0 $cnv_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 22.5 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 22.5 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan ports: chains 0 to 17 shift on clk, chains 18 and 19 on ring_clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports {scan_in[18] scan_in[19]}]
set ring_scan_out [get_ports {scan_out[18] scan_out[19]}]
set_input_delay {*}$clk_outside -max 4.0 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 4.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$ring_outside -max 4.0 $ring_scan_in
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_in
set_output_delay {*}$ring_outside -max 4.0 $ring_scan_out
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_out

# the flow times scan_en at the functional period for hold repair of the shift paths;
# in both modes it is a constant, so it carries no budget of its own
if {$mode ne "func" && $mode ne "shift"} {
  set_input_delay {*}$clk_outside -max 0.0 [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]
  set_input_delay {*}$ring_outside -max 0.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports scan_en]
}

# asynchronous resets: asserted at any time and released through synchronizers, so
# only a bound on their spread to the registers is kept, and hold does not apply there
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay 12.0 -ignore_clock_latency -from $reset_ports -to [all_registers]
set_false_path -hold -from $reset_ports -to [all_registers]

# ring_rst_n also holds ring_in_ready and ring_out_valid at 0 through one gate each, so
# that no flit moves at an edge at which the pin is low. Those two paths end at ports
# with the ring's output budget, so the pin is taken to change within 1.0 ns of the
# ring_clk edge and they are timed as ring paths, with 26.5 ns for the gate and its wires
set_input_delay {*}$ring_outside -max 1.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]

# clock-domain crossings: Gray pointers and flags go through two-flop synchronizers and
# FIFO words are read only after their pointer is synchronized, so each path is bounded
# to one clk period and has no hold relation
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The flow keeps 2.5 ns of setup slack from the pivot register into the reciprocal's
# first stage, because the pivot clamp of the next stepping goes in there by spare cells
# alone (about four gate levels). Sign-off times the path at the full period.
if {$mode ne "func" && $mode ne "shift"} {
  set_max_delay 9.5 -from [get_cells {u_refactor/pivot[*}] -to [get_cells {u_refactor/u_recip/normal*}]
}
