yosys -import

set netlist $::env(LMM_NETLIST)
set count_file $::env(LMM_COUNT_FILE)
if { ![file exists $netlist] } {
  error "count_cells: $netlist does not exist"
}

read_liberty -lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $::env(LMM_VIEWS_DIR)/*.lib]] {
  read_liberty -lib $lib
}
read_verilog $netlist
hierarchy -check -top lmm
setattr -mod -unset keep_hierarchy
flatten
hierarchy -top lmm

proc count { selection } {
  set listed [tee -q -s result.string select -list {*}$selection]
  return [llength [regexp -all -inline -line {^\S+$} $listed]]
}

set all [count {t:sky130_*}]
set buffers [count {t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__clkbuf_* t:sky130_fd_sc_hd__dlygate* t:sky130_fd_sc_hd__clkdlybuf*}]
set ties [count {t:sky130_fd_sc_hd__conb_*}]
set macros [count {t:sky130_sram_*}]
set clock_gates [count {t:sky130_fd_sc_hd__*dlclkp*}]
set flops [count {t:sky130_fd_sc_hd__*df*}]
if { $all == 0 } {
  error "count_cells: no cells in $netlist"
}
set logic [expr { $all - $buffers - $ties - $macros }]

set out [open $count_file w]
puts $out "netlist $netlist"
puts $out "logic_cells $logic"
puts $out "flops $flops"
puts $out "clock_gates $clock_gates"
puts $out "buffers $buffers"
puts $out "ties $ties"
puts $out "macros $macros"
close $out
puts "count_cells: $logic logic cells ($flops flops, $clock_gates clock gates), without $buffers buffers, $ties ties and $macros macros"
