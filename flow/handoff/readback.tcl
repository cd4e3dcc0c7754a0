# ============================================================================
# readback.tcl : timing model read back under a small top
# ============================================================================
source [file join [file dirname [info script]] port_slack.tcl]

read_liberty $::env(L2P_LIBERTY)
read_verilog $::env(L2P_TOP)
link_design l2p_shell

read_sdc $::env(L2P_SDC)
set_propagated_clock [all_clocks]

write_port_slacks $::env(L2P_SLACKS) $::env(L2P_PORTS)
