# ============================================================================
# typical.tcl : a database at sign-off's power corner, with its extraction
# ============================================================================
# The typical libraries (1.2 V, 25 C), the database L2P_DB, and its wires
# from the kit's extraction at the nominal rules, written to L2P_OUT_DIR and
# read back so that power sees them
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(L2P_DB)
source $::env(L2P_ROOT)/flow/layer_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(L2P_RCX_RULES)
set spef [file join $::env(L2P_OUT_DIR) [file rootname [file tail $::env(L2P_DB)]].typical.spef]
write_spef $spef
read_spef $spef
set ::clock_tree_built 1

# Total power of the design in mW, or a failure with the script's label
proc total_power_mw {label} {
  set total [lindex [sta::design_power [sta::cmd_scene]] 3]
  if {$total eq "" || $total <= 0} {
    puts "$label FAIL: no power read"
    exit 1
  }
  expr {$total * 1e3}
}
