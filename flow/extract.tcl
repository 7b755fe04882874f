# routed parasitics by OpenRCX with the kit's rules: LMM_ODB, LMM_RC (max or min), LMM_SPEF
read_db $::env(LMM_ODB)
define_process_corner -ext_model_index 0 $::env(LMM_RC)
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(LMM_RC).calibre
write_spef $::env(LMM_SPEF)
