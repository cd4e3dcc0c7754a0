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
  "_099179_",
  "_163869_",
  "_163875_",
  "_163877_",
  "_163878_",
  "_163885_",
  "_163888_",
  "_163897_",
  "_163902_",
  "_163903_",
  "_163905_",
  "_163909_",
  "_163910_",
  "_163911_",
  "_163914_",
  "_163915_",
  "_163916_",
  "_163917_",
  "_163918_",
  "_163919_",
  "_163920_",
  "_163921_",
  "_163922_",
  "_163923_",
  "_163924_",
  "_163925_",
  "_163926_",
  "_163927_",
  "_163928_",
  "_163929_",
  "_163930_",
  "_163931_",
  "_163932_",
  "_163933_",
  "_163934_",
  "_163935_",
  "_163936_",
  "_163937_",
  "_163938_",
  "_163939_",
  "_163940_",
  "_163941_",
  "_163942_",
  "_163943_",
  "_163944_",
  "_163946_",
  "_163947_",
  "_163948_",
  "_163949_",
  "_163950_",
  "_163951_",
  "_163952_",
  "_163954_",
  "_163955_",
  "_163956_",
  "_163957_",
  "_163958_",
  "_163960_",
  "_163961_",
  "_163962_",
  "_163964_",
  "_163965_",
  "_163966_",
  "_163967_",
  "_163968_",
  "_163971_",
  "_163972_",
  "_163973_",
  "_163974_",
  "_163975_",
  "_163976_",
  "_163977_",
  "_163978_",
  "_163979_",
  "_163980_",
  "_169834_",
  "_169835_",
  "_169887_",
  "_169888_",
  "_169889_",
  "_169890_",
  "_169891_",
  "_169892_",
  "_169905_",
  "_171682_",
  "_171721_",
  "_171731_",
  "_171912_",
  "_171913_",
  "_171914_",
  "_171931_",
  "_171946_",
  "_173308_",
  "_174421_",
  "_175245_",
  "_175250_",
  "_175251_",
  "_175252_",
  "_175253_",
  "_177540_",
  "_177541_",
  "_177544_",
  "_177545_",
  "_177546_",
  "_177547_",
  "_177548_",
  "_177549_",
  "_177550_",
  "_177553_",
  "_177556_",
  "_177559_",
  "_177560_",
  "_177561_",
  "_177562_",
  "_177563_",
  "_177567_",
  "_178939_",
  "fanout139610",
  "fanout139713",
  "fanout168309",
  "fanout168310",
  "fanout168315",
  "hold168827",
  "hold169736",
  "max_length69338",
  "max_length69339",
  "max_length69611",
  "max_length69612",
  "rebuffer142700",
  "rebuffer152101",
  "rebuffer19759",
  "rebuffer32657",
  "rebuffer32662",
  "rebuffer35524",
  "rebuffer35525",
  "rebuffer49994",
  "rebuffer59171",
  "rebuffer59202",
  "rebuffer59287",
  "rebuffer64764",
  "rebuffer74766",
  "rebuffer80343",
  "rebuffer80697",
  "rebuffer80698",
  "remap100347",
  "remap100358",
  "remap100385",
  "remap100387",
  "remap100388",
  "remap100389",
  "remap100390",
  "remap100391",
  "remap117875",
  "remap78322",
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
from = ["u_fill_engine.write_gray", "u_wb_engine.read_gray", "u_wb_engine.commit_gray"]
reason = "Gray ring pointers, one two-flop synchronizer a bit"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fill_rst_n", "wb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into two-flop reset synchronizers"
