# ============================================================================
# extract.tcl : nominal parasitics of the routed database
# ============================================================================
read_db $::env(L2P_DB)

# The database carries the flow's via resistances, so the extraction matches
# the one of the flow's final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(L2P_SPEF)
