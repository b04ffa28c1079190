source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)

# NOMINAL EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
