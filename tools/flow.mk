# ============================================================================
# flow.mk : synthesis and layout tools of the l2p build
# ============================================================================
# Synthesis is gatesyn, layout is laypnr, which runs OpenROAD-flow-scripts
# and the flow's own OpenROAD scripts.

THREADS       ?= 8
SYNTH_THREADS ?= 4
GATESYN       ?= gatesyn
LAYPNR        ?= $(shell command -v laypnr)

# synthesize FILE_LIST, SDC, NETLIST, STAT, LOG
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) $(SYNTH_THREADS) > $(5) 2>&1

# Stages of OpenROAD-flow-scripts
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  L2P_NETLIST=$(CURDIR)/$(BUILD)/synth/l2p_top.v \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(LAYOUT_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# layout_script SCRIPT: an OpenROAD script of the flow's own
layout_script = $(LAYPNR) -exit -no_init -threads $(THREADS) $(1)

# simulate FILE_LIST, TOP, PLUSARGS, LOG: four-state simulation with the kit's models
simulate = poppy sim -f $(1) --top $(2) -DFUNCTIONAL --seed 1 $(3) > $(4) 2>&1
