# Libraries of both corners, the database LMM_STA_IN and the mode reader, for the repair
# round and the port clock scan before it
set libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach view [glob $::env(LMM_VIEWS_DIR)/*.lib] {
  read_liberty -corner slow $view
  read_liberty -corner fast $view
}
read_db $::env(LMM_STA_IN)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# modes as signoff reads them (func, shift) or as the flow repairs (flow); the SDC is read
# on top of the last one, so the case analysis that differs between modes is cleared first
proc lmm_read_mode { mode } {
  catch { unset_case_analysis [get_ports {scan_en test_mode}] }
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  source $::env(LMM_ROOT)/constraints/lmm.sdc
}

