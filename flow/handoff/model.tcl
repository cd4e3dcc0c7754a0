# ============================================================================
# model.tcl : Liberty timing model of l2p_top at one corner
# ============================================================================
source [file join [file dirname [info script]] .. reports load.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

# The SDC is read as before the tree, so that port delays count from the
# clock pins as they will in a top that reads the model. The clocks are
# propagated after it.
set_propagated_clock [all_clocks]

write_timing_model -library_name l2p_top_$corner -cell_name l2p_top $::env(L2P_LIBERTY)

write_port_slacks $::env(L2P_SLACKS) $::env(L2P_PORTS)
