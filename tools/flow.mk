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

# unit_cells FILE_LIST, SDC, REPORT, LOG: cells of each unit, with the units'
# borders kept
unit_cells = PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) tools/unit_cells.tcl $(1) $(2) $(3) $(SYNTH_THREADS) > $(4) 2>&1

# Stages of OpenROAD-flow-scripts
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  L2P_NETLIST=$(CURDIR)/$(BUILD)/synth/l2p_top.v \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(LAYOUT_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# layout_script SCRIPT: an OpenROAD script of the flow's own
layout_script = $(LAYPNR) -exit -no_init -threads $(THREADS) $(1)

# simulate FILE_LIST, TOP, PLUSARGS, LOG: four-state simulation with the kit's models
simulate = poppy sim -f $(1) --top $(2) -DFUNCTIONAL --seed 1 $(3) > $(4) 2>&1

# ----------------------------------------------------------------------------
# Checks of the layout
# ----------------------------------------------------------------------------
CHECK_THREADS ?= 4
EQUIV_BUDGET  ?= 3600

# report_script SCRIPT: an OpenROAD script that reads a stage's database
report_script = $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) $(1)

# simulate_netlist FILE_LIST, TOP, PLUSARGS, LOG: a gate-level netlist with the
# kit's models, without delays
simulate_netlist = poppy sim -f $(1) --top $(2) -DFUNCTIONAL -nospecify --threads $(CHECK_THREADS) \
  --seed 1 $(3) > $(4) 2>&1

# synthesize_stages FILE_LIST, SDC, NETLIST, STAT, STAGES, LOG: synthesis as
# above, keeping the stages that guide eqcheck
synthesize_stages = PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) tools/synth_stages.tcl $(1) $(2) $(3) $(4) \
  $(CHECK_THREADS) $(5) > $(6) 2>&1

# equivalence_reference FILE_LIST, FOLDER: the RTL as eqcheck's reference,
# without the scan outputs
EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
equivalence_reference = $(GATESYN) ref --top l2p_top $(addprefix --lib ,$(EQUIV_LIBS)) -o $(2)/ref.v \
  --remove-port scan_out --findings $(2)/findings.txt --threads $(CHECK_THREADS) $$(cat $(1)) > $(2)/ref.log 2>&1

# equivalence WORK, CASE, GOLDEN, LOG[, difference]: eqcheck of WORK/CASE/net.v
# against the RTL (GOLDEN rtl) or against WORK/CASE/golden.v (GOLDEN netlist)
equivalence = PLATFORM_DIR=$(PLATFORM_DIR) tools/equivalence.sh $(1) $(2) $(3) $(CHECK_THREADS) $(EQUIV_BUDGET) \
  $(5) > $(4) 2>&1

# simulate_netlist_vcd FILE_LIST, TOP, VCD, LOG: the same, with every signal
# of the design dumped to VCD for power
simulate_netlist_vcd = poppy sim -f $(1) --top $(2) -DFUNCTIONAL -nospecify --threads $(CHECK_THREADS) \
  --seed 1 -vcd $(3) > $(4) 2>&1
