# the routed block at one corner with the sign-off constraints, as the routed timing report reads them
set corner $::env(LMM_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
foreach view [glob $::env(LMM_VIEWS_DIR)/*.lib] {
  read_liberty $view
}
read_db $::env(LMM_ODB)

set ::clock_tree_built 1
read_sdc $::env(LMM_ROOT)/constraints/lmm.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_spef $::env(LMM_SPEF)

report_worst_slack -max
report_worst_slack -min
foreach port {mech_thrust_valid cnv_curr_valid ring_out_data[0] scan_out[0]} {
  report_checks -to [get_ports $port] -path_delay max -format full -digits 3
}
foreach port {mech_state_valid cnv_volt_valid ring_in_valid} {
  report_checks -from [get_ports $port] -path_delay min_max -format full -digits 3
}

set ::env(LMM_PORT_NOTE) "routed block with the sign-off constraints and derates"
source $::env(LMM_ROOT)/flow/handoff_ports.tcl
