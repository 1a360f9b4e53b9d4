source flow/common.tcl

read_db build/frt_top/finish.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FRT_TOP_SPEF)
