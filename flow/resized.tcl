# long nets get repeaters before the spares go in, so that the groups cover them too.
# Routed, a 1.6 mm net detoured round the northwest banks, took 36 antenna diodes and broke
# the slew limit, although the first repair had passed it on placement estimates.
repair_design -max_wire_length $::env(LMM_MAX_WIRE_LENGTH) -verbose

source $::env(LMM_ROOT)/flow/spares.tcl
source $::env(LMM_ROOT)/flow/scan_chains.tcl

# chains and spares came after the first repair, so their nets get buffered here
repair_design_helper
