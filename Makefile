# ============================================================================
# Makefile : l2p_top from RTL to a placed layout
# ============================================================================
# Each stage keeps its database, and writes it as DEF under build/l2p/STAGE,
# so a run starts again at the first stage whose inputs changed.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

BUILD       ?= build/l2p
LAYOUT_HOME := $(BUILD)/orfs
RESULTS     := $(LAYOUT_HOME)/results/ihp-sg13g2/l2p/base

include tools/flow.mk

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all
all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth
synth: $(BUILD)/synth/l2p_top.v

$(BUILD)/synth/files.f: design.json
	mkdir -p $(dir $@)
	printf '%s\n' $(abspath $(RTL_FILES)) > $@

$(BUILD)/synth/l2p_top.v: $(BUILD)/synth/files.f $(RTL_FILES) constraints/l2p_func.sdc tools/synth.tcl
	$(call synthesize,$<,constraints/l2p_func.sdc,$@.tmp,$(BUILD)/synth/cells.txt,$(BUILD)/synth/synth.log)
	mv $@.tmp $@
	tail -n 12 $(BUILD)/synth/synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# stage NAME, FLOW_STEPS, DATABASE, INPUT, SCRIPTS: runs the flow's steps and
# writes the database as build/l2p/NAME/l2p_top.def
FLOW_FILES := flow/config.mk constraints/l2p_func.sdc

define stage
.PHONY: $(1)
$(1): $(BUILD)/$(1)/l2p_top.def

$(BUILD)/$(1)/l2p_top.def: $(4) $(5) $(FLOW_FILES)
	$$(layout_flow) $(addprefix do-,$(2))
	mkdir -p $(BUILD)/$(1)
	L2P_DB=$(RESULTS)/$(3).odb L2P_DEF=$$@ $$(call layout_script,flow/write_def.tcl) \
	  > $(BUILD)/$(1)/write_def.log 2>&1
endef

$(RESULTS)/1_2_yosys.v: $(BUILD)/synth/l2p_top.v constraints/l2p_func.sdc
	mkdir -p $(RESULTS)
	cp $< $@
	cp constraints/l2p_func.sdc $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v
	$(layout_flow) do-1_synth

$(eval $(call stage,floorplan,2_1_floorplan,2_1_floorplan,$(RESULTS)/1_synth.odb,flow/keep_cells.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/tracks.tcl))
$(eval $(call stage,macros,2_2_floorplan_macro,2_2_floorplan_macro,$(BUILD)/floorplan/l2p_top.def,flow/macros.tcl))
$(eval $(call stage,rows,2_3_floorplan_tapcell,2_3_floorplan_tapcell,$(BUILD)/macros/l2p_top.def,))
$(eval $(call stage,grid,2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc,2_floorplan,$(BUILD)/rows/l2p_top.def,flow/pdn.tcl))
$(eval $(call stage,scan,3_1_place_gp_skip_io,3_1_place_gp_skip_io,$(BUILD)/grid/l2p_top.def,flow/scan_stitch.tcl))
$(eval $(call stage,pins,3_2_place_iop,3_2_place_iop,$(BUILD)/scan/l2p_top.def,flow/pins.tcl))
$(eval $(call stage,global,3_3_place_gp,3_3_place_gp,$(BUILD)/pins/l2p_top.def,flow/test_trees.tcl))
$(eval $(call stage,resize,3_4_place_resized,3_4_place_resized,$(BUILD)/global/l2p_top.def,))
$(eval $(call stage,place,3_5_place_dp 3_place 3_place.sdc,3_place,$(BUILD)/resize/l2p_top.def,flow/place_repair.tcl))

# Floorplan and scan targets of the placed design and the flow's settings
CHECK_CONFIG ?= flow/config.mk

.PHONY: check
check: $(BUILD)/place/l2p_top.def $(BUILD)/global/l2p_top.def
	python3 flow/check_floorplan.py --config $(CHECK_CONFIG) --netlist $(BUILD)/synth/l2p_top.v \
	  --global $(BUILD)/global/l2p_top.def --placed $(BUILD)/place/l2p_top.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
.PHONY: early
early: $(BUILD)/place/l2p_top.def
	signoff run signoff/l2p.toml --early $(BUILD)/place/l2p_top.def --out build/signoff-early

.PHONY: picture
picture: doc/images/l2p_placement.png

doc/images/l2p_placement.png: $(BUILD)/place/l2p_top.def flow/picture.tcl
	mkdir -p $(dir $@)
	L2P_DEF=$< L2P_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
	  > $(BUILD)/place/picture.log 2>&1

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------
KIT_MODELS := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Function checks of sign-off on the sources
.PHONY: signoff-function
signoff-function:
	signoff run signoff/l2p.toml --only lock,design,bench,mutants,coverage --out build/signoff-function

# Four-state check: no control output unknown after reset
XCHECK := $(BUILD)/xcheck

$(XCHECK)/files.f: design.json tests/xcheck/l2p_xcheck_tb.sv
	mkdir -p $(dir $@)
	printf '%s\n' $(RTL_FILES) tests/xcheck/l2p_xcheck_tb.sv $(KIT_MODELS) > $@

.PHONY: xcheck
xcheck: $(XCHECK)/files.f
	$(call simulate,$<,l2p_xcheck_tb,,$(XCHECK)/xcheck.log) || { tail -n 20 $(XCHECK)/xcheck.log; exit 1; }
	grep "XCHECK PASS" $(XCHECK)/xcheck.log

# The same check without the reset must fail
.PHONY: xcheck-selftest
xcheck-selftest: $(XCHECK)/files.f
	! $(call simulate,$<,l2p_xcheck_tb,+skip_reset,$(XCHECK)/selftest.log)
	grep "XCHECK FAIL" $(XCHECK)/selftest.log

# Protocol models, outside CI
.PHONY: model
model:
	model/run.sh

# Continuous integration
.PHONY: ci
ci:
	tests/run_ci.sh


# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(BUILD)
