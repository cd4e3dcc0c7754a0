# ============================================================================
# l2p.toml : sign-off configuration of the flat level l2p
# ============================================================================
include = "signoff/l2p.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/l2p/synth/l2p_top.v"
def   = "build/l2p/final/l2p_top.def"
gds   = "build/l2p/final/l2p_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/l2p_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l2p_shift.sdc"]
