# ============================================================================
# abstract.tcl : abstract LEF of the routed block
# ============================================================================
read_db $::env(L2P_DB)

# Every layer up to TopMetal2 carries the block's wiring or grid, so the chip
# routes around the block and reaches it only at its pins
write_abstract_lef -bloat_occupied_layers $::env(L2P_LEF)
