set libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob $::env(LMM_VIEWS_DIR)/*.lib] {
  read_liberty $view
}
read_db $::env(LMM_ODB)

# port delays are referred to the built tree, as in the routed timing report
set ::clock_tree_built 1
read_sdc $::env(LMM_ROOT)/constraints/lmm.sdc
write_sdc -no_timestamp -digits 4 $::env(LMM_SDC_OUT)
