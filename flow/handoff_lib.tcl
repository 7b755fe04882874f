set corner $::env(LMM_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
foreach view [glob $::env(LMM_VIEWS_DIR)/*.lib] {
  read_liberty $view
}
read_db $::env(LMM_ODB)

set ::clock_tree_built 1
read_sdc $::env(LMM_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_spef $::env(LMM_SPEF)

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full -digits 3

write_timing_model -library_name lmm_${corner} -cell_name lmm $::env(LMM_LIB_OUT).raw

# The model lists the supplies as plain inputs and leaves the area without its semicolon.
# The supplies become pg_pin groups on a voltage map at the corner's voltage, and the
# semicolon is added, so that the model reads as the sign-off libraries do.
set raw [open $::env(LMM_LIB_OUT).raw r]
set text [read $raw]
close $raw
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "handoff-lib: no nominal voltage in the model"
}
set voltage_map ""
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_map "  voltage_map($name, $level);\n"
  set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $role;\n    }"
  if {[regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $group text] != 1} {
    error "handoff-lib: supply $name is not one pin of the model"
  }
}
if {[regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_map" text] != 1} {
  error "handoff-lib: no place for the voltage map"
}
if {[regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text] != 1} {
  error "handoff-lib: the area attribute has changed form"
}
set lib [open $::env(LMM_LIB_OUT) w]
puts -nonewline $lib $text
close $lib
file delete $::env(LMM_LIB_OUT).raw

# Port figures of the routed block for the model check. The model is characterized
# without derates, port delays or port loads, so the derates are taken off here too.
unset_timing_derate
set ::env(LMM_PORT_NOTE) "routed block with the model's constraints, no derates"
source $::env(LMM_ROOT)/flow/handoff_ports.tcl
