# ============================================================================
# l2p_eco2.toml : sign-off of ECO 2, power recovery on release 1.1's layout
# ============================================================================
include = "signoff/l2p.limits.toml"
design  = "eco/design_eco1.json"
patience = 4

# The design of release 1.1 and its synthesis (the patched RTL of ECO 1),
# and the layout that the ECO 2 stage made from ECO 1's final database
# (flow/eco2.mk)
[files]
synth = "build/eco1/synth/l2p_top.v"
def   = "build/eco2/final/l2p_top.def"
gds   = "build/eco2/final/l2p_top.gds"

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
# ECO 2 starts at ECO 1's final layout and changes sizes: it keeps the
# logic, the pins, the outline and the place of every cell. Resized cells
# keep their origins, and the buffers that the recovery adds go into free
# sites. The stage removes no cell, so the list of exceptions is empty.
#
# The clock trees are not kept: the leaf inverters of the core_clk tree
# are resized, since the breakdown of release 1.1 gives the clock network
# a quarter of the power, most of it in leaf inverters sized far above
# their loads (design specification, section on power). Their places and
# sinks stay, and the project's clock, lane and timing reports judge the
# tree after the change.
[frozen]
start = "build/eco1/final/l2p_top.def"
keep  = ["logic", "pins", "pin_order", "outline", "placement"]

# Power at most 5% below release 1.1's 125.86 mW (sign-off, run 14), and no
# cell of release 1.1 moves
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
