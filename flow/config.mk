# ============================================================================
# config.mk : flow settings of l2p_top in IHP SG13G2
# ============================================================================
L2P_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export L2P_ROOT

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = l2p_top
export DESIGN_NICKNAME = l2p
export PLATFORM        = ihp-sg13g2

export L2P_NETLIST    ?= $(L2P_ROOT)/build/l2p/synth/l2p_top.v
export SYNTH_NETLIST_FILES = $(L2P_NETLIST)
export VERILOG_FILES   = $(L2P_NETLIST)
export SDC_FILE        = $(L2P_ROOT)/constraints/l2p_func.sdc

# The SDC is read again after the clock tree, when SDC_FILE is no longer set
export L2P_FUNC_SDC    = $(L2P_ROOT)/constraints/l2p_func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# Repair sees both corners, so hold is mended at the fast one as setup is at the slow one
export CORNERS = slow fast

# The estimates take sign-off's wire capacitance at each corner: the kit's
# values times 1.12 at the slow corner and 0.88 at the fast one
export LAYER_PARASITICS_FILE = $(L2P_ROOT)/flow/layer_rc.tcl

# Scan flops are swapped in by the flow, never chosen by repair
export DONT_USE_CELLS += sg13g2_sdfbbp_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline: 2:1, long side east to west, at 62% starting utilization of the
# first synthesis (1,556,615 um2 of cells and 2,102,529 um2 of macros). Width
# is whole sites (0.48 um) and height whole rows (3.78 um), and so is the
# margin, so that the rows start at the core edge.
export L2P_CORE_WIDTH  = 3439.68
export L2P_CORE_HEIGHT = 1719.90
export L2P_CORE_MARGIN = 30.24
export L2P_START_UTILIZATION = 62

DIE_WIDTH  = $(shell echo "$(L2P_CORE_WIDTH) + 2 * $(L2P_CORE_MARGIN)" | bc)
DIE_HEIGHT = $(shell echo "$(L2P_CORE_HEIGHT) + 2 * $(L2P_CORE_MARGIN)" | bc)
CORE_TOP   = $(shell echo "$(L2P_CORE_HEIGHT) + $(L2P_CORE_MARGIN)" | bc)
CORE_RIGHT = $(shell echo "$(L2P_CORE_WIDTH) + $(L2P_CORE_MARGIN)" | bc)
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(L2P_CORE_MARGIN) $(L2P_CORE_MARGIN) $(CORE_RIGHT) $(CORE_TOP)

export MAKE_TRACKS        = $(L2P_ROOT)/flow/tracks.tcl
export PRE_FLOORPLAN_TCL  = $(L2P_ROOT)/flow/keep_cells.tcl
export POST_FLOORPLAN_TCL = $(L2P_ROOT)/flow/floorplan.tcl

# Tie cells stay beside their loads, one each
export TIE_SEPARATION = 5

# Synthesis buffers are rebuilt from the placement
export REMOVE_ABC_BUFFERS = 1

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL = $(L2P_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO    = 4 4

# Band heights between the strips, south to north (B1, M, B2), before the
# spare height of the outline is shared out in the same ratio. S2 and S3
# stand back to back, with band M between them only for the clock trunk.
export L2P_BAND_HEIGHTS    = 467 20 467
export L2P_WEST_WIDTH      = 300
# Channels between the banks of S1 and S4, and of the middle strips S2 and
# S3, which carry the wires between bands B1 and B2
export L2P_CHANNEL         = 40
export L2P_MID_CHANNEL     = 200

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_TCL = $(L2P_ROOT)/flow/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL = $(L2P_ROOT)/flow/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export L2P_CHAINS_CORE = 14
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(L2P_ROOT)/flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       = 0.70
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_TCL = $(L2P_ROOT)/flow/test_trees.tcl
export POST_DETAIL_PLACE_TCL = $(L2P_ROOT)/flow/place_repair.tcl

# ----------------------------------------------------------------------------
# Timing repair after placement
# ----------------------------------------------------------------------------
# Setup repair at placement, with ideal clocks, in flow/place_repair.tcl
export L2P_SETUP_MARGIN = 0.05

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Tree settings stand apart, so that a change there leaves placement as it is
include $(L2P_ROOT)/flow/clock.mk

# ----------------------------------------------------------------------------
# Timing repair after the clock tree
# ----------------------------------------------------------------------------
# Setup keeps a margin for the detours of detailed routing, which the run of
# 410b707 showed at up to 0.7 ns on paths between bands B1 and B2. Hold into
# the SRAMs needs a margin at the fast corner.
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN  = 0.1

export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Routing settings stand apart, so that a change there leaves the stages
# before routing as they are
include $(L2P_ROOT)/flow/route.mk
