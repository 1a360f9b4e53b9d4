source flow/common.tcl

read_db $::env(FRT_TOP_BUILD)/finish.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FRT_TOP_SPEF)
