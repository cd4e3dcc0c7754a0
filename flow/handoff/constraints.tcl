# ============================================================================
# constraints.tcl : propagated-clock constraints of one mode
# ============================================================================
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Both corners
# The port budgets refer to the register nearest the mean clock arrival, and
# with both corners loaded that register is chosen for both at once.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram_lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${macro}_fast_1p32V_m55C.lib
}

read_db $::env(L2P_DB)
read_spef -corner slow $::env(L2P_SLOW_SPEF)
read_spef -corner fast $::env(L2P_FAST_SPEF)

# Constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(L2P_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(L2P_WRITTEN_SDC)
