source $::env(LMM_ROOT)/flow/spares.tcl
source $::env(LMM_ROOT)/flow/scan_chains.tcl

# chains and spares came after the first repair, so their nets get buffered here
repair_design_helper
