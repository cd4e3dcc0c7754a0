# ============================================================================
# l2p_eco1_extra_drc.toml : the kit's extra DRC rules on release 1.1
# ============================================================================
# The same limits and layout as signoff/l2p_eco1.toml, with the deck's extra
# rules, which run on one core for over an hour at this size. Run with
# --only drc and an --out of its own.
include = "signoff/l2p.limits.toml"
design  = "eco/design_eco1.json"
patience = 4

[files]
synth = "build/eco1/synth/l2p_top.v"
def   = "build/eco1/final/l2p_top.def"
gds   = "build/eco1/final/l2p_top.gds"

[decks]
extra_rules = true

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
