# placed or routed timing at one corner: LMM_ODB, LMM_CORNER (ss_100C_1v60 or ff_n40C_1v95), SIGNOFF_MODE
set corner $::env(LMM_CORNER)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
read_liberty $cell_lib
foreach view [glob $::env(LMM_VIEWS_DIR)/*.lib] {
  read_liberty $view
}
read_db $::env(LMM_ODB)
read_sdc $::env(LMM_ROOT)/constraints/lmm.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

if { [info exists ::env(LMM_SPEF)] } {
  read_spef $::env(LMM_SPEF)
} else {
  estimate_parasitics -placement
}

report_units
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format end
