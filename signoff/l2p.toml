# ============================================================================
# l2p.toml : sign-off configuration of the flat level l2p
# ============================================================================
include = "signoff/l2p.limits.toml"
design  = "design.json"
patience = 4

# The build folder: l2p for the flow's own, another for a trial of the
# flow in a folder of its own (-D build=NAME)
[vars]
build = "l2p"

[files]
synth = "build/$build/synth/l2p_top.v"
def   = "build/$build/final/l2p_top.def"
gds   = "build/$build/final/l2p_top.gds"

# The extra rules run on one core and take the deck past an hour at this size
[decks]
extra_rules = false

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

# ============================================================================
# Port budgets of the project's own
# ============================================================================
# Shift mode: the tester drives and strobes every port on scan_clk
[[timing.port]]
name = ["scan_in", "scan_out", "cmd_*", "disp_*", "fill_data", "fill_valid",
        "wb_data", "wb_valid", "wb_clk_out", "core_rst_n", "fill_rst_n", "wb_rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first placement"

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from = ["u_fill_engine.write_gray", "u_wb_engine.read_gray"]
reason = "Gray ring pointers, one two-flop synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_wb_engine.commit_gray"]
reason = "Gray committed pointer, moves one frame per change and is used only to see that it changed, one two-flop synchronizer a bit"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fill_rst_n", "wb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into two-flop reset synchronizers"
