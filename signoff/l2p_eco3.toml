# ============================================================================
# l2p_eco3.toml : sign-off of ECO 3 on release 1.2's layout
# ============================================================================
include = "signoff/l2p.limits.toml"
design  = "eco/design_eco3.json"
patience = 4

# The patched RTL of ECO 1 and ECO 3, release 1.1's synthesis with ECO 3's
# edit, and the layout that the ECO 3 stage made from ECO 2's final
# database (flow/eco3.mk)
[files]
synth = "build/eco3/synth/l2p_top.v"
def   = "build/eco3/final/l2p_top.def"
gds   = "build/eco3/final/l2p_top.gds"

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
# Frozen layout
# ============================================================================
# ECO 3 starts at ECO 2's final layout and keeps its pins, outline and
# placement. The new cells go into free sites, and the new flops hang on
# leaf nets of the wb_ref_clk tree.
#
# The clock trees are not kept: six leaf inverters of the core_clk tree
# grow a size in place, so that the latest sink meets the insertion target
# with the late derate. Their places and sinks stay, and the project's
# clock, lane and timing reports judge the tree after the change.
[frozen]
start = "build/eco2/final/l2p_top.def"
keep  = ["pins", "pin_order", "outline", "placement"]
# ECO 3 exceptions, written by make eco3-except
# The edit leaves no cell of release 1.2 without loads, so none is removed.
# End of the ECO 3 exceptions

# Power within release 1.2's goal, and no cell of release 1.2 moves
[[goal]]
figure = "power_mw"
max = 119.5

[[goal]]
figure = "cells_moved"
max = 0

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
reason = "scan flops are swapped in after the floorplan and stitched after a first placement; the ECO's new flops join the chains"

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
