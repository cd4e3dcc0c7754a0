# ============================================================================
# write_netlist.tcl : a layout database as a Verilog netlist
# ============================================================================
read_db $::env(L2P_DB)
write_verilog $::env(L2P_NETLIST)
