# ============================================================================
# l2p_eco1.toml : sign-off of ECO 1 on release 1.0's layout
# ============================================================================
include = "signoff/l2p.limits.toml"
design  = "eco/design_eco1.json"
patience = 4

# The patched RTL's synthesis, and the layout that the ECO stage made from
# release 1.0's final database (flow/eco1.mk)
[files]
synth = "build/eco1/synth/l2p_top.v"
def   = "build/eco1/final/l2p_top.def"
gds   = "build/eco1/final/l2p_top.gds"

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
# The ECO starts at release 1.0's final layout and keeps its pins, outline,
# placement and clock trees. New cells go into free sites, and new flops
# hang on leaf nets of the existing trees.
[frozen]
start = "build/l2p/final/l2p_top.def"
keep  = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# ECO exceptions, written by make eco1-except
# Gates, repair buffers and diodes of release 1.0 that the patched cones
# or the new flops' scan links left without loads are removed.
# The registers that the patch adds are new sinks on leaf nets of the
# existing clock trees.
except = [
  "_099998_",
  "_099999_",
  "_100000_",
  "_100001_",
  "_100002_",
  "_100003_",
  "_100004_",
  "_100005_",
  "_100006_",
  "_100007_",
  "_100008_",
  "_100009_",
  "_100010_",
  "_100011_",
  "_100012_",
  "_111300_",
  "_111310_",
  "_111311_",
  "_111316_",
  "_111317_",
  "_111318_",
  "_111319_",
  "_111320_",
  "_164049_",
  "_164050_",
  "hold169377",
  "hold169389",
  "hold169585",
  "hold169590",
  "rebuffer80697",
  "rebuffer80698",
  "u_config.prefetch_count[0]$_DFF_P_",
  "u_config.prefetch_count[10]$_DFF_P_",
  "u_config.prefetch_count[11]$_DFF_P_",
  "u_config.prefetch_count[12]$_DFF_P_",
  "u_config.prefetch_count[13]$_DFF_P_",
  "u_config.prefetch_count[14]$_DFF_P_",
  "u_config.prefetch_count[15]$_DFF_P_",
  "u_config.prefetch_count[16]$_DFF_P_",
  "u_config.prefetch_count[17]$_DFF_P_",
  "u_config.prefetch_count[18]$_DFF_P_",
  "u_config.prefetch_count[19]$_DFF_P_",
  "u_config.prefetch_count[1]$_DFF_P_",
  "u_config.prefetch_count[20]$_DFF_P_",
  "u_config.prefetch_count[21]$_DFF_P_",
  "u_config.prefetch_count[22]$_DFF_P_",
  "u_config.prefetch_count[23]$_DFF_P_",
  "u_config.prefetch_count[24]$_DFF_P_",
  "u_config.prefetch_count[25]$_DFF_P_",
  "u_config.prefetch_count[26]$_DFF_P_",
  "u_config.prefetch_count[27]$_DFF_P_",
  "u_config.prefetch_count[28]$_DFF_P_",
  "u_config.prefetch_count[29]$_DFF_P_",
  "u_config.prefetch_count[2]$_DFF_P_",
  "u_config.prefetch_count[30]$_DFF_P_",
  "u_config.prefetch_count[31]$_DFF_P_",
  "u_config.prefetch_count[32]$_DFF_P_",
  "u_config.prefetch_count[33]$_DFF_P_",
  "u_config.prefetch_count[34]$_DFF_P_",
  "u_config.prefetch_count[35]$_DFF_P_",
  "u_config.prefetch_count[36]$_DFF_P_",
  "u_config.prefetch_count[37]$_DFF_P_",
  "u_config.prefetch_count[38]$_DFF_P_",
  "u_config.prefetch_count[39]$_DFF_P_",
  "u_config.prefetch_count[3]$_DFF_P_",
  "u_config.prefetch_count[40]$_DFF_P_",
  "u_config.prefetch_count[41]$_DFF_P_",
  "u_config.prefetch_count[42]$_DFF_P_",
  "u_config.prefetch_count[43]$_DFF_P_",
  "u_config.prefetch_count[44]$_DFF_P_",
  "u_config.prefetch_count[45]$_DFF_P_",
  "u_config.prefetch_count[46]$_DFF_P_",
  "u_config.prefetch_count[47]$_DFF_P_",
  "u_config.prefetch_count[4]$_DFF_P_",
  "u_config.prefetch_count[5]$_DFF_P_",
  "u_config.prefetch_count[6]$_DFF_P_",
  "u_config.prefetch_count[7]$_DFF_P_",
  "u_config.prefetch_count[8]$_DFF_P_",
  "u_config.prefetch_count[9]$_DFF_P_",
  "u_config.prefetch_sent$_DFF_P_",
  "u_map_cache.s1q_loaded[0]$_DFF_P_",
  "u_map_cache.s1q_loaded[1]$_DFF_P_",
  "u_map_cache.s1q_loaded[2]$_DFF_P_",
  "u_map_cache.s1q_loaded[3]$_DFF_P_",
  "u_request_ctrl.u_miss_table.installed_entry[0]$_DFFE_PP_",
  "u_request_ctrl.u_miss_table.installed_entry[1]$_DFFE_PP_",
  "u_request_ctrl.u_miss_table.installed_entry[2]$_DFFE_PP_",
  "u_request_ctrl.u_miss_table.installed_entry[3]$_DFFE_PP_",
  "u_request_ctrl.u_miss_table.installed_prefetch$_DFF_P_",
  "u_request_ctrl.u_miss_table.installed_slot[0]$_DFFE_PP_",
  "u_request_ctrl.u_miss_table.installed_slot[1]$_DFFE_PP_",
  "u_request_ctrl.u_miss_table.installed_slot[2]$_DFFE_PP_",
  "u_request_ctrl.u_miss_table.installed_slot[3]$_DFFE_PP_",
  "u_request_ctrl.u_miss_table.installed_slot[4]$_DFFE_PP_",
  "u_request_ctrl.u_miss_table.installed_slot[5]$_DFFE_PP_",
  "u_request_ctrl.u_tag_array.prefetch_unused[0]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[10]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[11]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[12]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[13]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[14]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[15]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[16]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[17]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[18]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[19]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[1]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[20]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[21]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[22]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[23]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[24]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[25]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[26]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[27]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[28]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[29]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[2]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[30]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[31]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[32]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[33]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[34]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[35]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[36]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[37]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[38]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[39]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[3]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[40]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[41]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[42]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[43]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[44]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[45]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[46]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[47]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[4]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[5]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[6]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[7]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[8]$_DFF_P_",
  "u_request_ctrl.u_tag_array.prefetch_unused[9]$_DFF_P_",
  "u_request_ctrl.u_tag_array.victim_taken$_DFF_P_",
  "u_request_ctrl.u_tag_array.victim_taken_slot[0]$_DFF_P_",
  "u_request_ctrl.u_tag_array.victim_taken_slot[1]$_DFF_P_",
  "u_request_ctrl.u_tag_array.victim_taken_slot[2]$_DFF_P_",
  "u_request_ctrl.u_tag_array.victim_taken_slot[3]$_DFF_P_",
  "u_request_ctrl.u_tag_array.victim_taken_slot[4]$_DFF_P_",
  "u_request_ctrl.u_tag_array.victim_taken_slot[5]$_DFF_P_",
  "eco1_clock_0",
  "eco1_clock_1",
  "eco1_clock_10",
  "eco1_clock_11",
  "eco1_clock_12",
  "eco1_clock_13",
  "eco1_clock_14",
  "eco1_clock_15",
  "eco1_clock_16",
  "eco1_clock_17",
  "eco1_clock_2",
  "eco1_clock_3",
  "eco1_clock_4",
  "eco1_clock_5",
  "eco1_clock_6",
  "eco1_clock_7",
  "eco1_clock_8",
  "eco1_clock_9",
]
reason = "release gates left without loads are removed, and the new flops join the clock trees"
# End of the ECO exceptions

# No cell of release 1.0 moves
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
