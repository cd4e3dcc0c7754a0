# ============================================================================
# netlist.tcl : routed netlists, plain and with supplies
# ============================================================================
read_db $::env(L2P_DB)

# Fill cells and antenna diodes
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(L2P_NETLIST)

# Every cell stays in the netlist for LVS, since the diodes are devices
write_verilog -include_pwr_gnd $::env(L2P_PG_NETLIST)
