# the project's timing report with propagated clocks and port delays referred to the built tree
set ::clock_tree_built 1
source $::env(LMM_ROOT)/scripts/report_timing.tcl
