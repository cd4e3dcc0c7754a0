# ============================================================================
# eco2.mk : power recovery ECO 2 on the routed release 1.1
# ============================================================================
# ECO 2 starts at the final database of ECO 1 (flow/eco1.mk) and changes
# sizes only: the leaf inverters of the core_clk tree and the data-path
# cells with slack to spare (flow/eco2/resize.tcl), routes their nets again
# (flow/eco2/route.tcl) and gives sizes back on the routed layout where
# timing needs them (flow/eco2/settle.tcl). Its steps share the database
# and list handling, the antenna repair and the fill of ECO 1's steps
# (flow/eco1/common.tcl, antenna.tcl, fill.tcl), which read their input and
# output from ECO1_INPUT and ECO1_OUTPUT. ECO 1's scripts are part of
# release 1.1's build and stay as they are.

ECO2        ?= build/eco2
ECO2_START  ?= $(ECO1)/final/l2p_top.odb
ECO2_LAYOUT := $(ECO2)/layout
ECO2_VARIANT_RESULTS := $(LAYOUT_HOME)/results/ihp-sg13g2/l2p/eco2

ECO2_STAMPS := $(ECO2)/stamps
eco2_stamp = $(addprefix $(ECO2_STAMPS)/,$(addsuffix .sha256,$(1)))

.PRECIOUS: $(ECO2_STAMPS)/%.sha256
$(ECO2_STAMPS)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# The final files of ECO 1 are read, never made here, so that no rule of
# ECO 1 runs from ECO 2's targets
eco2_start = $(addprefix $(ECO2_STAMPS)/start/,$(addsuffix .sha256,$(1)))

.PRECIOUS: $(ECO2_STAMPS)/start/%.sha256
$(ECO2_STAMPS)/start/%.sha256: FORCE
	@test -f $* || { echo "$* of release 1.1 is missing: run make eco1 first"; exit 1; }
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Slew limit of a resized leaf inverter at the slow corner, in ns. The
# registers' clock-pin energy is flat from 0.02 to 0.33 ns in the library,
# and the core_clk tree's worst leaf slew was 0.215 ns when every leaf
# inverter was taken two sizes down (run 15).
ECO2_LEAF_SLEW ?= 0.25

# Rounds in which the leaves that launch paths under the setup floor get
# their sizes back
ECO2_LEAF_ROUNDS ?= 4

# Setup slack that the recovery leaves on every path, in ns, or the slack
# that the leaves left where that is less (+0.024 ns in run 15)
ECO2_SETUP_MARGIN ?= 0.04

# Rounds in which the cells that the recovery changed on paths left short
# get their sizes back
ECO2_RECOVERY_ROUNDS ?= 20

# Setup floor of the routed layout at its extraction, in ns, and the
# rounds of 3_settle that give sizes back to reach it: ECO 1's final layout
# reads +0.022 ns at that extraction (and +0.036 ns at sign-off). Run 15's
# layout, settled at +0.021 ns, read +0.011 ns at sign-off.
ECO2_ROUTED_SETUP ?= 0.02
ECO2_SETTLE_ROUNDS ?= 20

# Share of each layer's tracks that the global router leaves out for the
# changed nets (flow/eco2/sizes.tcl, route_layers)
ECO2_LAYER_ADJUSTMENT ?= 0.0

# Rounds of detailed routing for the changed nets, as in ECO 1
ECO2_ROUTE_ITERATIONS ?= 64

# Threads of the ECO's layout steps, pinned so that each step repeats
ECO2_THREADS ?= 8

# ----------------------------------------------------------------------------
# Layout steps
# ----------------------------------------------------------------------------
# eco2_step NAME, INPUT, SCRIPT, MORE_INPUTS
define eco2_step
.PHONY: eco2-$(1)
eco2-$(1): $(ECO2_LAYOUT)/$(1).odb

$(ECO2_LAYOUT)/$(1).odb: THREADS = $(ECO2_THREADS)

$(ECO2_LAYOUT)/$(1).odb: $(if $(filter $(ECO2_START),$(2)),$(call eco2_start,$(2)),$(call eco2_stamp,$(2))) \
  $(call eco2_stamp,flow/eco1/common.tcl $(3) $(4)) $(ECO1)/flow.env
	mkdir -p $(ECO2_LAYOUT)
	rm -f $$@ $(ECO2_LAYOUT)/$(1)_drc.rpt
	. ./$(ECO1)/flow.env && ECO1_INPUT=$(2) ECO1_OUTPUT=$$@ \
	  ECO1_ROUTE_ITERATIONS=$(ECO2_ROUTE_ITERATIONS) ECO2_LEAF_SLEW=$(ECO2_LEAF_SLEW) ECO2_LEAF_ROUNDS=$(ECO2_LEAF_ROUNDS) \
	  ECO2_RECOVERY_ROUNDS=$(ECO2_RECOVERY_ROUNDS) ECO2_LAYER_ADJUSTMENT=$(ECO2_LAYER_ADJUSTMENT) \
	  ECO2_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO2_ROUTED_SETUP=$(ECO2_ROUTED_SETUP) \
	  ECO2_SETTLE_ROUNDS=$(ECO2_SETTLE_ROUNDS) \
	  $$(call layout_script,$(3)) > $(ECO2_LAYOUT)/$(1).log 2>&1 \
	  || { grep -h "ERROR" $(ECO2_LAYOUT)/$(1).log; tail -n 5 $(ECO2_LAYOUT)/$(1).log; rm -f $$@; exit 1; }
	grep -h "ECO-0[0-9]*[0-9]\] " $(ECO2_LAYOUT)/$(1).log | cut -c1-160 | tail -n 30
endef

ECO2_TIMED := flow/eco2/timing.tcl flow/layer_rc.tcl flow/scale_spef.py constraints/l2p_func.sdc constraints/l2p_shift.sdc

$(eval $(call eco2_step,1_resize,$(ECO2_START),flow/eco2/resize.tcl,$(ECO2_TIMED) flow/eco2/sizes.tcl))

$(ECO2_LAYOUT)/1_resize.sizes: $(ECO2_LAYOUT)/1_resize.odb
$(eval $(call eco2_step,2_route,$(ECO2_LAYOUT)/1_resize.odb,flow/eco2/route.tcl,flow/eco2/sizes.tcl))
$(eval $(call eco2_step,3_settle,$(ECO2_LAYOUT)/2_route.odb,flow/eco2/settle.tcl,$(ECO2_TIMED) flow/eco2/sizes.tcl $(ECO2_LAYOUT)/1_resize.sizes))
$(eval $(call eco2_step,4_antenna,$(ECO2_LAYOUT)/3_settle.odb,flow/eco1/antenna.tcl,))
$(eval $(call eco2_step,5_fill,$(ECO2_LAYOUT)/4_antenna.odb,flow/eco1/fill.tcl,))

# ----------------------------------------------------------------------------
# Final database, DEF and GDS
# ----------------------------------------------------------------------------
# As for ECO 1: the filled database is the fill step of a flow variant of
# its own, whose final steps write the reports, the DEF and the GDS.
.PHONY: eco2-final
eco2-final: $(ECO2)/final/l2p_top.gds

$(ECO2)/final/l2p_top.gds: $(call eco2_stamp,$(ECO2_LAYOUT)/5_fill.odb $(FLOW_FILES) flow/clock.mk flow/route.mk) \
  $(call eco2_start,$(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc)
	rm -rf $(ECO2_VARIANT_RESULTS)
	mkdir -p $(ECO2_VARIANT_RESULTS) $(ECO2)/final
	cp $(ECO2_LAYOUT)/5_fill.odb $(ECO2_VARIANT_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc $(ECO2_VARIANT_RESULTS)/
	$(layout_flow) FLOW_VARIANT=eco2 do-6_final.sdc do-6_report
	$(layout_flow) FLOW_VARIANT=eco2 do-gds
	cp $(ECO2_VARIANT_RESULTS)/6_final.odb $(ECO2)/final/l2p_top.odb
	cp $(ECO2_VARIANT_RESULTS)/6_final.def $(ECO2)/final/l2p_top.def
	cp $(ECO2_VARIANT_RESULTS)/6_final.gds $@

$(ECO2)/final/l2p_top.def $(ECO2)/final/l2p_top.odb: $(ECO2)/final/l2p_top.gds

.PHONY: eco2
eco2: eco2-final

# ----------------------------------------------------------------------------
# Worst paths and changes against release 1.1
# ----------------------------------------------------------------------------
ECO2_PATHS := $(ECO2)/paths

# The report of ECO 1 (flow/eco1/paths.tcl), written into ECO 2's folder
.PHONY: eco2-paths
eco2-paths: ECO1_PATHS = $(ECO2_PATHS)
eco2-paths: $(ECO2)/final/l2p_top.odb $(call eco2_start,$(ECO2_START))
	mkdir -p $(ECO2_PATHS)
	$(call eco1_paths,$(ECO2_START),slow,release_1.1)
	$(call eco1_paths,$(ECO2_START),fast,release_1.1)
	$(call eco1_paths,$(ECO2)/final/l2p_top.odb,slow,eco2)
	$(call eco1_paths,$(ECO2)/final/l2p_top.odb,fast,eco2)
	python3 flow/eco1/paths.py --check setup --names "release 1.1,ECO 2" \
	  $(ECO2_PATHS)/release_1.1.slow.txt $(ECO2_PATHS)/eco2.slow.txt \
	  | tee $(ECO2_PATHS)/paths.txt
	python3 flow/eco1/paths.py --check hold --names "release 1.1,ECO 2" \
	  $(ECO2_PATHS)/release_1.1.fast.txt $(ECO2_PATHS)/eco2.fast.txt \
	  | tee -a $(ECO2_PATHS)/paths.txt

.PHONY: eco2-changes
eco2-changes: $(ECO2)/final/l2p_top.odb $(call eco2_start,$(ECO2_START))
	mkdir -p $(ECO2)/changes
	ECO1_DB=$(ECO2_START) ECO1_TABLE=$(ECO2)/changes/release_1.1.txt \
	  $(call report_script,flow/eco1/changes.tcl) > $(ECO2)/changes/release_1.1.log 2>&1
	ECO1_DB=$(ECO2)/final/l2p_top.odb ECO1_TABLE=$(ECO2)/changes/eco2.txt \
	  $(call report_script,flow/eco1/changes.tcl) > $(ECO2)/changes/eco2.log 2>&1
	python3 flow/eco1/changes.py $(ECO2)/changes/release_1.1.txt $(ECO2)/changes/eco2.txt \
	  > $(ECO2)/changes/changes.txt
	head -n 8 $(ECO2)/changes/changes.txt

# ----------------------------------------------------------------------------
# Hand-off views of release 1.2
# ----------------------------------------------------------------------------
ECO2_HANDOFF ?= $(ECO2)/handoff

.PHONY: eco2-handoff
eco2-handoff: $(ECO2)/final/l2p_top.gds
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO2_HANDOFF) FINAL=$(ECO2_VARIANT_RESULTS)/6_final \
	  SIGNED_GDS=$(ECO2)/final/l2p_top.gds \
	  HANDOFF_RUN="build/eco2, commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)"

# ----------------------------------------------------------------------------
# Pictures of the changes
# ----------------------------------------------------------------------------
# The cells that each ECO added (green), resized (blue) or removed (red)
# over the placement of the layout that it started from (flow/eco_picture.py)
ECO_PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
eco_picture = python3 flow/eco_picture.py --start $(1) --final $(2) $(addprefix --lef ,$(ECO_PICTURE_LEFS)) --out $(3)

.PHONY: eco1-changes-picture eco2-changes-picture
eco1-changes-picture: $(ECO1)/final/l2p_top.def
	mkdir -p $(ECO1)/changes
	$(call eco_picture,$(BUILD)/final/l2p_top.def,$<,$(ECO1)/changes/l2p_eco1_changes.png)

eco2-changes-picture: $(ECO2)/final/l2p_top.def
	mkdir -p $(ECO2)/changes
	$(call eco_picture,$(ECO1)/final/l2p_top.def,$<,$(ECO2)/changes/l2p_eco2_changes.png)

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
# The power of each cell from a sign-off run's power check, grouped by
# flow/power/breakdown.py; the sum must match the run's power_mw
power_figure = $$(python3 -c "import json; print(json.load(open('$(1)/report.json'))['figures']['power_mw'])")
power_breakdown = python3 flow/power/breakdown.py --power $(1)/power/instances.tsv --netlist $(2) \
  --synth $(BUILD)/synth/l2p_top.v --synth $(ECO1)/synth/l2p_top.v --figure $(call power_figure,$(1)) \
  --title "$(3)"

ECO1_POWER_RUN ?= $(ECO1_SIGNOFF_DIR)
ECO2_POWER_RUN ?= $(ECO2_SIGNOFF_DIR)

.PHONY: eco1-power eco2-power power-breakdown-selftest
eco1-power:
	mkdir -p $(ECO2)/power
	$(call power_breakdown,$(ECO1_POWER_RUN),$(ECO1_VARIANT_RESULTS)/6_final.v,Release 1.1 ($(ECO1_POWER_RUN))) \
	  > $(ECO2)/power/release_1.1.txt
	tail -n 1 $(ECO2)/power/release_1.1.txt

eco2-power:
	mkdir -p $(ECO2)/power
	$(call power_breakdown,$(ECO2_POWER_RUN),$(ECO2_VARIANT_RESULTS)/6_final.v,ECO 2 ($(ECO2_POWER_RUN))) \
	  > $(ECO2)/power/eco2.txt
	tail -n 1 $(ECO2)/power/eco2.txt

# A figure that the table does not sum to must fail the breakdown, and an
# activity entry without its duty the conversion (tests/cases/bad_activity.tcl)
power-breakdown-selftest:
	mkdir -p $(ECO2)/power
	! python3 flow/power/breakdown.py --power $(ECO1_POWER_RUN)/power/instances.tsv \
	  --netlist $(ECO1_VARIANT_RESULTS)/6_final.v --synth $(BUILD)/synth/l2p_top.v --figure 1.0 \
	  > $(ECO2)/power/selftest.txt
	grep "BREAKDOWN FAIL" $(ECO2)/power/selftest.txt
	! python3 flow/power/activity.py tests/cases/bad_activity.tcl $(ECO2)/power/bad_activity.tcl \
	  2> $(ECO2)/power/selftest_activity.txt
	grep "unparsed entry" $(ECO2)/power/selftest_activity.txt

# ----------------------------------------------------------------------------
# Power in scan shift
# ----------------------------------------------------------------------------
# An estimate for the integration notes: the scan shift simulation of the
# final netlist dumps its activity, which the final database takes at the
# typical corner (flow/power/shift_power.tcl). The dump, about 2.5 GB, is
# removed after use.
.PHONY: eco2-shift-power
eco2-shift-power: build/eco2/final/l2p_top.gds
	$(MAKE) --no-print-directory eco2-scan-sim
	mkdir -p $(ECO2)/power
	$(call simulate_netlist_vcd,$(ECO2_CHECKS)/scan/files.f,l2p_scan_tb,$(ECO2)/power/shift.vcd,$(ECO2)/power/shift_sim.log) \
	  || { rm -f $(ECO2)/power/shift.vcd; tail -n 5 $(ECO2)/power/shift_sim.log; exit 1; }
	grep "SCAN PASS" $(ECO2)/power/shift_sim.log
	. ./$(ECO1)/flow.env && L2P_DB=$(ECO2)/final/l2p_top.odb L2P_VCD=$(ECO2)/power/shift.vcd \
	  L2P_VCD_SCOPE=l2p_scan_tb/dut L2P_OUT_DIR=$(ECO2)/power \
	  $(call report_script,flow/power/shift_power.tcl) > $(ECO2)/power/shift_power.log 2>&1; \
	  status=$$?; rm -f $(ECO2)/power/shift.vcd; tail -n 14 $(ECO2)/power/shift_power.log; exit $$status

# ----------------------------------------------------------------------------
# Power estimates between sign-off runs
# ----------------------------------------------------------------------------
# The timer's power of ECO 1's and ECO 2's final databases alike, on the
# workload activity of a sign-off run (flow/power/estimate.tcl), so that a
# measure's gain can be judged before sign-off measures it
ESTIMATE_RUN ?= $(ECO1_POWER_RUN)

.PHONY: eco2-power-estimate
eco2-power-estimate: $(ECO2)/final/l2p_top.odb
	mkdir -p $(ECO2)/power
	python3 flow/power/activity.py $(ESTIMATE_RUN)/activity/activity.tcl $(ECO2)/power/activity.tcl
	for db in $(ECO2_START) $(ECO2)/final/l2p_top.odb; do \
	  . ./$(ECO1)/flow.env && L2P_DB=$$db L2P_ACTIVITY=$(ECO2)/power/activity.tcl L2P_OUT_DIR=$(ECO2)/power \
	    $(call report_script,flow/power/estimate.tcl) > $(ECO2)/power/estimate_$$(basename $$(dirname $$(dirname $$db))).log 2>&1 \
	    || exit 1; \
	  grep -A9 "^Group" $(ECO2)/power/estimate_$$(basename $$(dirname $$(dirname $$db))).log; \
	  grep "^ESTIMATE" $(ECO2)/power/estimate_$$(basename $$(dirname $$(dirname $$db))).log; \
	done
