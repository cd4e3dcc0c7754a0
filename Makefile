# ============================================================================
# Makefile : l2p_top from RTL to a routed layout
# ============================================================================
# Each stage keeps its database, and writes it as DEF under build/l2p/STAGE,
# so a run starts again at the first stage whose inputs changed.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

BUILD       ?= build/l2p
LAYOUT_HOME := $(BUILD)/orfs
RESULTS     := $(LAYOUT_HOME)/results/ihp-sg13g2/l2p/base

include tools/flow.mk

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Stages follow their inputs' content and not their dates, since a checkout
# laid anew dates every file afresh. A stamp holds a file's hash and is
# written again only when the hash changes.
STAMPS := $(BUILD)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

.PHONY: FORCE
.PRECIOUS: $(STAMPS)/%.sha256
$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: all
all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth
synth: $(BUILD)/synth/l2p_top.v

$(BUILD)/synth/files.f: $(call stamp,design.json)
	mkdir -p $(dir $@)
	printf '%s\n' $(abspath $(RTL_FILES)) > $@

$(BUILD)/synth/l2p_top.v: $(call stamp,$(BUILD)/synth/files.f $(RTL_FILES) constraints/l2p_func.sdc tools/synth.tcl)
	$(call synthesize,$(BUILD)/synth/files.f,constraints/l2p_func.sdc,$@.tmp,$(BUILD)/synth/cells.txt,$(BUILD)/synth/synth.log)
	mv $@.tmp $@
	tail -n 12 $(BUILD)/synth/synth.log

# Cells of each unit, in a synthesis that keeps the units' borders
.PHONY: unit-cells
unit-cells: $(BUILD)/synth/unit_cells.txt

$(BUILD)/synth/unit_cells.txt: $(call stamp,$(BUILD)/synth/files.f $(RTL_FILES) constraints/l2p_func.sdc tools/unit_cells.tcl)
	$(call unit_cells,$(BUILD)/synth/files.f,constraints/l2p_func.sdc,$@.tmp,$(BUILD)/synth/unit_cells.log)
	mv $@.tmp $@
	cat $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# stage NAME, FLOW_STEPS, DATABASE, INPUT, SCRIPTS: runs the flow's steps and
# writes the database as build/l2p/NAME/l2p_top.def
FLOW_FILES := flow/config.mk flow/layer_rc.tcl constraints/l2p_func.sdc

define stage
.PHONY: $(1)
$(1): $(BUILD)/$(1)/l2p_top.def

$(BUILD)/$(1)/l2p_top.def: $(call stamp,$(4) $(5) $(FLOW_FILES))
	$$(layout_flow) $(addprefix do-,$(2))
	mkdir -p $(BUILD)/$(1)
	L2P_DB=$(RESULTS)/$(3).odb L2P_DEF=$$@ $$(call layout_script,flow/write_def.tcl) \
	  > $(BUILD)/$(1)/write_def.log 2>&1
endef

$(RESULTS)/1_2_yosys.v: $(call stamp,$(BUILD)/synth/l2p_top.v constraints/l2p_func.sdc)
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/l2p_top.v $@
	cp constraints/l2p_func.sdc $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_synth.odb: $(call stamp,$(RESULTS)/1_2_yosys.v)
	$(layout_flow) do-1_synth

$(eval $(call stage,floorplan,2_1_floorplan,2_1_floorplan,$(RESULTS)/1_synth.odb,flow/keep_cells.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/tracks.tcl))
$(eval $(call stage,macros,2_2_floorplan_macro,2_2_floorplan_macro,$(BUILD)/floorplan/l2p_top.def,flow/macros.tcl))
$(eval $(call stage,rows,2_3_floorplan_tapcell,2_3_floorplan_tapcell,$(BUILD)/macros/l2p_top.def,))
$(eval $(call stage,grid,2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc,2_floorplan,$(BUILD)/rows/l2p_top.def,flow/pdn.tcl))
$(eval $(call stage,scan,3_1_place_gp_skip_io,3_1_place_gp_skip_io,$(BUILD)/grid/l2p_top.def,flow/scan_stitch.tcl))
$(eval $(call stage,pins,3_2_place_iop,3_2_place_iop,$(BUILD)/scan/l2p_top.def,flow/pins.tcl))
$(eval $(call stage,global,3_3_place_gp,3_3_place_gp,$(BUILD)/pins/l2p_top.def,flow/test_trees.tcl flow/netlist_edits.tcl))
$(eval $(call stage,resize,3_4_place_resized,3_4_place_resized,$(BUILD)/global/l2p_top.def,))
$(eval $(call stage,place,3_5_place_dp 3_place 3_place.sdc,3_place,$(BUILD)/resize/l2p_top.def,flow/place_repair.tcl))
$(eval $(call stage,cts,4_1_cts 4_cts,4_cts,$(BUILD)/place/l2p_top.def,flow/clock.mk flow/clock_trees.tcl flow/cts_repair.tcl flow/netlist_edits.tcl))
$(eval $(call stage,groute,5_1_grt,5_1_grt,$(BUILD)/cts/l2p_top.def,flow/clock.mk flow/route.mk flow/route_layers.tcl flow/macro_antennas.tcl))
$(eval $(call stage,droute,5_2_route 5_3_fillcell 5_route 5_route.sdc,5_route,$(BUILD)/groute/l2p_top.def,flow/clock.mk flow/route.mk))

# ECO: timing repair of the routed layout in the flow's fill step, which
# writes its database as the step's own (flow/eco.tcl)
$(eval $(call stage,eco,6_1_fill 6_1_fill.sdc,6_1_fill,$(BUILD)/droute/l2p_top.def,flow/clock.mk flow/route.mk flow/eco.tcl flow/scale_spef.py))

# The ECO stage must stop on shift-mode hold that it cannot repair: a copy
# of the routed database with such constraints, in a flow variant of its own
ECO_SELFTEST := $(LAYOUT_HOME)/results/ihp-sg13g2/l2p/shift_selftest

.PHONY: eco-selftest
eco-selftest: $(BUILD)/droute/l2p_top.def
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ECO_SELFTEST)/
	! $(layout_flow) FLOW_VARIANT=shift_selftest \
	  L2P_SHIFT_SDC=$(CURDIR)/tests/cases/shift_hold_beyond_repair.sdc do-6_1_fill \
	  > $(ECO_SELFTEST)/eco.log 2>&1
	grep "FLW-0965" $(LAYOUT_HOME)/logs/ihp-sg13g2/l2p/shift_selftest/6_1_fill.log

# Final: reports on the extracted layout and the GDS. The DEF is the flow's
# own, written before extraction and streamed to the GDS, so the two agree.
.PHONY: final
final: $(BUILD)/final/l2p_top.gds

$(BUILD)/final/l2p_top.gds: $(call stamp,$(BUILD)/eco/l2p_top.def $(FLOW_FILES) flow/clock.mk flow/route.mk)
	$(layout_flow) do-6_final.sdc do-6_report
	$(layout_flow) do-gds
	mkdir -p $(BUILD)/final
	cp $(RESULTS)/6_final.def $(BUILD)/final/l2p_top.def
	cp $(RESULTS)/6_final.gds $@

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

picture: doc/images/l2p_routed.png

$(BUILD)/final/l2p_top.def: $(BUILD)/final/l2p_top.gds

doc/images/l2p_routed.png: $(BUILD)/final/l2p_top.def flow/picture.tcl
	mkdir -p $(dir $@)
	L2P_ROUTED=1 L2P_DEF=$< L2P_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
	  > $(BUILD)/final/picture.log 2>&1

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

# Function checks of sign-off on the sources. CI runs them beside the
# layout, so they take part of the cores.
FUNCTION_JOBS ?= 6

.PHONY: signoff-function
signoff-function:
	signoff run signoff/l2p.toml --only lock,design,bench,mutants,coverage -j $(FUNCTION_JOBS) \
	  --out build/signoff-function

# Sign-off's checks of the routed layout: unconstrained endpoints and
# constraints that match nothing, macros, supplies, routing and its rules,
# and slack. A miss that signoff/pending lists leaves the run open.
.PHONY: signoff-layout
signoff-layout: $(BUILD)/final/l2p_top.gds
	signoff run signoff/l2p.toml --only constrained,sdc,exceptions,macros,grid,routing,slack \
	  -j $(FUNCTION_JOBS) --out build/signoff-layout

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

# Write-back read queue bound: the bench runs in the simulator with a check
# bound into the map cache, which the bench itself may not reach into.
# +wbq_bound=1 must fail.
QUEUE_BOUND := $(BUILD)/queue_bound
BENCH_RUNS  := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

$(QUEUE_BOUND)/files.f: design.json tb/l2p_tb_wbq_check.sv
	mkdir -p $(dir $@)
	printf '%s\n' $(RTL_FILES) $(BENCH_FILES) tb/l2p_tb_wbq_check.sv $(KIT_MODELS) > $@

.PHONY: queue-bound
queue-bound: $(QUEUE_BOUND)/files.f
	status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(QUEUE_BOUND)/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
	  $(call simulate,$<,l2p_tb,$$(echo $$run | tr , ' '),$$log) || status=1; \
	  printf '%-24s %s | %s\n' "$$run" "$$(grep -h -o 'BENCH [A-Z]*' $$log | tail -n 1)" \
	    "$$(grep -h 'write-back read queue:' $$log | tail -n 1)"; \
	done; \
	exit $$status

.PHONY: queue-bound-selftest
queue-bound-selftest: $(QUEUE_BOUND)/files.f
	! $(call simulate,$<,l2p_tb,+test=wb_reset +wbq_bound=1,$(QUEUE_BOUND)/selftest.log)
	grep -m 1 "write-back reads queued, bound 1" $(QUEUE_BOUND)/selftest.log

# Database of a layout stage under test: place, cts, groute, droute or final.
# Clocks are ideal before the tree, and parasitics come from the best source
# that the stage has.
CHECK_STAGE ?= place
CHECK_DIR   ?= build/checks/$(CHECK_STAGE)
CHECK_RUN   := $(BUILD), commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)

database_place  := 3_place
database_cts    := 4_cts
database_groute := 5_1_grt
database_droute := 5_route
database_final  := 6_final
CHECK_DB ?= $(RESULTS)/$(database_$(CHECK_STAGE)).odb

parasitics_place  := placement
parasitics_cts    := placement
parasitics_groute := global
parasitics_droute := scaled:$(CHECK_DIR)/extracted
parasitics_final  := scaled:$(CHECK_DIR)/extracted
CHECK_PARASITICS ?= $(parasitics_$(CHECK_STAGE))
CHECK_CLOCKS     ?= $(if $(filter place,$(CHECK_STAGE)),ideal,propagated)

$(RESULTS)/%.odb:
	@echo "$@ is missing: build its layout stage first"
	@false

$(CHECK_DIR)/l2p_top.v: $(CHECK_DB) flow/reports/write_netlist.tcl
	mkdir -p $(dir $@)
	L2P_DB=$< L2P_NETLIST=$@ $(call report_script,flow/reports/write_netlist.tcl) > $(CHECK_DIR)/write_netlist.log 2>&1

# Scan shift through every chain of the stage's netlist
# scan_shift NETLIST, FOLDER
define scan_shift
	mkdir -p $(2)
	python3 tests/scan/scan_chains.py --netlist $(1) --table $(2)/chains.tsv --include $(2)/chains.svh \
	  > $(2)/chains.log
	printf '%s\n' +incdir+$(2) tests/scan/l2p_scan_tb.sv $(1) $(KIT_MODELS) > $(2)/files.f
endef

SCAN_FAULTS := cut_link reset_active

.PHONY: scan-sim
scan-sim: $(CHECK_DIR)/l2p_top.v
	$(call scan_shift,$<,$(CHECK_DIR)/scan)
	$(call simulate_netlist,$(CHECK_DIR)/scan/files.f,l2p_scan_tb,,$(CHECK_DIR)/scan/scan.log) \
	  || { grep -v "Time:" $(CHECK_DIR)/scan/scan.log | tail -n 30; exit 1; }
	grep "^chain\|flops in no chain" $(CHECK_DIR)/scan/scan.log
	grep "SCAN PASS" $(CHECK_DIR)/scan/scan.log

# Netlist copies with a cut chain link and with a reset pin held active must fail
.PHONY: scan-sim-selftest
scan-sim-selftest: $(CHECK_DIR)/l2p_top.v
	for fault in $(SCAN_FAULTS); do \
	  folder=$(CHECK_DIR)/scan_$$fault; \
	  mkdir -p $$folder; \
	  python3 tests/cases/scan_bad_netlist.py --fault $$fault $< $$folder/l2p_top.v || exit 1; \
	  python3 tests/scan/scan_chains.py --netlist $$folder/l2p_top.v --table $$folder/chains.tsv \
	    --include $$folder/chains.svh > $$folder/chains.log || exit 1; \
	  printf '%s\n' +incdir+$$folder tests/scan/l2p_scan_tb.sv $$folder/l2p_top.v $(KIT_MODELS) > $$folder/files.f; \
	  if $(call simulate_netlist,$$folder/files.f,l2p_scan_tb,,$$folder/scan.log); then exit 1; fi; \
	  grep "SCAN FAIL" $$folder/scan.log || exit 1; \
	  case $$fault in \
	    cut_link)     grep -m 1 "broken in the netlist" $$folder/scan.log || exit 1 ;; \
	    reset_active) grep -m 1 "while scan_mode is 1" $$folder/scan.log || exit 1 ;; \
	  esac; \
	done

# Equivalence of the stage's netlist and the RTL, in two proofs: the
# synthesis netlist against the RTL, with the synthesis stages as hints, and
# the stage's netlist against the synthesis netlist, register by register.
# A direct proof of the placed netlist against the RTL ended without an
# answer, since the stages guide only as far as the synthesis netlist.
EQUIV := build/checks/equiv

$(EQUIV)/synth/l2p_top.v: $(BUILD)/synth/files.f $(RTL_FILES) constraints/l2p_func.sdc tools/synth.tcl tools/synth_stages.tcl
	rm -rf $(EQUIV)/synth
	mkdir -p $(EQUIV)/synth
	$(call synthesize_stages,$<,constraints/l2p_func.sdc,$@.tmp,$(EQUIV)/synth/cells.txt,$(EQUIV)/synth/stages,$(EQUIV)/synth/synth.log)
	mv $@.tmp $@
	cmp -s $@ $(BUILD)/synth/l2p_top.v || echo "Note: the stages come from another netlist than the layout's"

$(EQUIV)/ref/ref.v: $(BUILD)/synth/files.f $(RTL_FILES)
	mkdir -p $(dir $@)
	$(call equivalence_reference,$<,$(dir $@))

$(EQUIV)/synthesis/proved: $(BUILD)/synth/l2p_top.v $(EQUIV)/synth/l2p_top.v $(EQUIV)/ref/ref.v tools/equivalence.sh
	mkdir -p $(dir $@)
	python3 tests/equiv/drop_ports.py --port scan_out $< $(dir $@)net.v
	$(call equivalence,$(EQUIV),synthesis,rtl,$(dir $@)equivalence.log); \
	  status=$$?; tail -n 3 $(dir $@)equivalence.log; exit $$status
	touch $@

# equivalence_inputs NETLIST, CASE: both sides without their scan outputs
define equivalence_inputs
	mkdir -p $(EQUIV)/$(2)
	python3 tests/equiv/drop_ports.py --port scan_out $(BUILD)/synth/l2p_top.v $(EQUIV)/$(2)/golden.v
	python3 tests/equiv/drop_ports.py --port scan_out $(1) $(EQUIV)/$(2)/net.v
endef

.PHONY: equivalence
equivalence: $(CHECK_DIR)/l2p_top.v $(EQUIV)/synthesis/proved
	$(call equivalence_inputs,$<,$(CHECK_STAGE))
	$(call equivalence,$(EQUIV),$(CHECK_STAGE),netlist,$(EQUIV)/$(CHECK_STAGE)/equivalence.log); \
	  status=$$?; tail -n 3 $(EQUIV)/$(CHECK_STAGE)/equivalence.log; exit $$status

# A netlist with one gate changed must be found not equivalent
.PHONY: equivalence-selftest
equivalence-selftest: $(CHECK_DIR)/l2p_top.v
	mkdir -p $(EQUIV)/changed_gate
	python3 tests/cases/equiv_bad_gate.py $< $(EQUIV)/changed_gate/full.v
	$(call equivalence_inputs,$(EQUIV)/changed_gate/full.v,changed_gate)
	$(call equivalence,$(EQUIV),changed_gate,netlist,$(EQUIV)/changed_gate/equivalence.log,difference); \
	  status=$$?; tail -n 3 $(EQUIV)/changed_gate/equivalence.log; exit $$status

# Clock trees, fill and write-back lanes, and utilization of the stage
# report SCRIPT, CORNER, SDC: one corner a session, so that a generated clock
# takes its latency from the same corner as the data
L2P_START_UTILIZATION := $(shell sed -n 's/^export L2P_START_UTILIZATION *= *//p' flow/config.mk)

# A miss that signoff/pending lists under the make target's name (the
# ECO's own, for the ECO levels) leaves the report open, not failed.
report = { L2P_DB=$(CHECK_DB) L2P_CORNER=$(2) L2P_SDC=$(3) L2P_CLOCKS=$(CHECK_CLOCKS) L2P_PENDING_KEY=$(or $(PENDING_KEY),$@) \
  L2P_PARASITICS=$(CHECK_PARASITICS) L2P_RUN="$(CHECK_RUN)" L2P_START_UTILIZATION=$(L2P_START_UTILIZATION) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(call report_script,flow/reports/$(1).tcl) > $(CHECK_DIR)/$(1).$(2).log 2>&1; \
  result=$$?; sed -n '/^== /,$$p' $(CHECK_DIR)/$(1).$(2).log; \
  grep -q "^REPORT" $(CHECK_DIR)/$(1).$(2).log || tail -n 5 $(CHECK_DIR)/$(1).$(2).log; [ $$result -eq 0 ]; }

REPORT_SDC := constraints/l2p_func.sdc

.PHONY: clock-report fill-skew wb-skew utilization clock-reports
clock-report: $(CHECK_DB)
	mkdir -p $(CHECK_DIR)
	$(call report,clock_tree,slow,$(REPORT_SDC))

fill-skew: $(CHECK_DB)
	mkdir -p $(CHECK_DIR)
	status=0; \
	$(call report,fill_lanes,slow,$(REPORT_SDC)) || status=1; \
	$(call report,fill_lanes,fast,$(REPORT_SDC)) || status=1; \
	exit $$status

wb-skew: $(CHECK_DB)
	mkdir -p $(CHECK_DIR)
	status=0; \
	$(call report,wb_lanes,slow,$(REPORT_SDC)) || status=1; \
	$(call report,wb_lanes,fast,$(REPORT_SDC)) || status=1; \
	exit $$status

utilization: $(CHECK_DB)
	mkdir -p $(CHECK_DIR)
	$(call report,utilization,slow,$(REPORT_SDC))

clock-reports:
	@status=0; \
	for target in clock-report fill-skew wb-skew utilization; do $(MAKE) --no-print-directory -s $$target || status=1; done; \
	exit $$status

# Worst setup paths of the stage by unit, wire length, layer and repair
# cells, with the wires extracted and scaled to sign-off's slow corner
.PHONY: setup-paths
setup-paths: $(CHECK_DB)
	mkdir -p $(CHECK_DIR)
	$(call report,setup_paths,slow,$(REPORT_SDC))

setup-paths: CHECK_PARASITICS = scaled:$(CHECK_DIR)/setup_paths

# Capacitance per um of each routed layer, fitted to the nominal extraction
.PHONY: layer-capacitance
layer-capacitance: $(CHECK_DB)
	mkdir -p $(CHECK_DIR)
	$(call report,layer_capacitance,slow,$(REPORT_SDC))
	python3 flow/fit_layer_capacitance.py $(CHECK_DIR)/layer_capacitance.txt

layer-capacitance: CHECK_PARASITICS = extracted
layer-capacitance: export L2P_TABLE = $(CHECK_DIR)/layer_capacitance.txt

# Bad inputs: the placed database timed as if it had its trees, wb_clk_out
# 2 ns late, a database without a floorplan, and a pending row for the clock
# report whose figures are not the report's. Every report must fail.
SELFTEST_DIR := build/checks/selftest

.PHONY: clock-reports-selftest
clock-reports-selftest:
	rm -rf $(SELFTEST_DIR)
	-$(MAKE) --no-print-directory -s -k clock-report fill-skew CHECK_STAGE=place CHECK_CLOCKS=propagated \
	  CHECK_DIR=$(SELFTEST_DIR) PENDING_KEY=selftest
	-$(MAKE) --no-print-directory -s wb-skew CHECK_STAGE=place CHECK_DIR=$(SELFTEST_DIR) \
	  REPORT_SDC=tests/cases/late_forwarded_clock.sdc PENDING_KEY=selftest
	-$(MAKE) --no-print-directory -s utilization CHECK_DB=$(RESULTS)/1_synth.odb CHECK_DIR=$(SELFTEST_DIR) \
	  PENDING_KEY=selftest
	for log in clock_tree.slow fill_lanes.slow fill_lanes.fast wb_lanes.slow wb_lanes.fast utilization.slow; do \
	  grep -H "REPORT FAIL" $(SELFTEST_DIR)/$$log.log || exit 1; \
	done
	-$(MAKE) --no-print-directory -s clock-report CHECK_STAGE=final CHECK_DIR=$(SELFTEST_DIR)/stale \
	  L2P_PENDING_FILE=$(CURDIR)/tests/cases/stale_pending
	grep -H "REPORT FAIL" $(SELFTEST_DIR)/stale/clock_tree.slow.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every stage to the GDS, the whole sign-off run, and the project's own
# checks of the final database, one line each. Runs outside CI.
SIGNOFF_DIR  ?= build/signoff/l2p
SIGNOFF_JOBS ?= 12
SIGNOFF_STEPS := final signoff-run scan-sim xcheck clock-report fill-skew wb-skew utilization \
  eco1 eco1-signoff-run eco1-scan-sim eco1-xcheck eco1-clock-report eco1-fill-skew eco1-wb-skew \
  eco1-utilization \
  eco2 eco2-signoff-run eco2-scan-sim eco2-xcheck eco2-clock-report eco2-fill-skew eco2-wb-skew \
  eco2-utilization \
  eco3 eco3-signoff-run eco3-scan-sim eco3-xcheck eco3-clock-report eco3-fill-skew eco3-wb-skew \
  eco3-utilization

.PHONY: signoff-run
signoff-run: $(BUILD)/final/l2p_top.gds
	signoff run signoff/l2p.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)

.PHONY: signoff
signoff:
	@mkdir -p build/signoff
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  log=build/signoff/make_$$step.log; \
	  if $(MAKE) --no-print-directory $$step CHECK_STAGE=final > $$log 2>&1; then \
	    if grep -q "^REPORT OPEN" $$log; then echo "open  $$step, listed in signoff/pending"; status=1; \
	    else echo "pass  $$step"; fi; \
	  else \
	    echo "FAIL  $$step, see $$log"; status=1; \
	  fi; \
	done; \
	grep -h "SIGNOFF" build/signoff/make_signoff-run.log | tail -n 1; \
	grep -h "SIGNOFF" build/signoff/make_eco1-signoff-run.log | tail -n 1; \
	grep -h "SIGNOFF" build/signoff/make_eco2-signoff-run.log | tail -n 1; \
	grep -h "SIGNOFF" build/signoff/make_eco3-signoff-run.log | tail -n 1; \
	exit $$status

# ECO levels: the whole sign-off run of each ECO's own configuration, and
# the own checks on its final database and on its RTL
# eco_level NAME, SOURCE, RTL_FILES: signoff/l2p_NAME.toml, the final
# database under build/NAME/, and the patched copy that SOURCE-source makes
define eco_level
.PHONY: $(1)-signoff-run $(1)-scan-sim $(1)-xcheck $(1)-clock-report $(1)-fill-skew $(1)-wb-skew $(1)-utilization
$(1)-signoff-run: build/$(1)/final/l2p_top.gds
	signoff run signoff/l2p_$(1).toml -j $$(SIGNOFF_JOBS) --out build/signoff/l2p_$(1)

$(1)-xcheck: $(2)-source
	$$(MAKE) --no-print-directory xcheck XCHECK=build/$(1)/xcheck RTL_FILES="$$($(3))"

$(1)-scan-sim $(1)-clock-report $(1)-fill-skew $(1)-wb-skew $(1)-utilization: build/$(1)/final/l2p_top.gds
	$$(MAKE) --no-print-directory $$(patsubst $(1)-%,%,$$@) CHECK_STAGE=final PENDING_KEY=$$@ \
	  CHECK_DB=build/$(1)/final/l2p_top.odb CHECK_DIR=build/checks/$(1) \
	  CHECK_RUN="build/$(1), commit $$(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)"
endef

ECO1_SIGNOFF_DIR := build/signoff/l2p_eco1
ECO2_SIGNOFF_DIR := build/signoff/l2p_eco2
ECO2_CHECKS      := build/checks/eco2
ECO1_RTL_FILES    = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design_eco1.json'))['files']))")
ECO3_RTL_FILES    = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design_eco3.json'))['files']))")

# ECO 1 on release 1.0's database (flow/eco1.mk)
$(eval $(call eco_level,eco1,eco1,ECO1_RTL_FILES))

# ECO 2 on release 1.1's database (flow/eco2.mk). Its RTL is release 1.1's,
# so its four-state check runs on the patched copy of ECO 1.
$(eval $(call eco_level,eco2,eco1,ECO1_RTL_FILES))

# ECO 3 on release 1.2's database (flow/eco3.mk)
$(eval $(call eco_level,eco3,eco3,ECO3_RTL_FILES))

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

# Hand-off views
include flow/handoff.mk

# ECO 1, release 1.1
include flow/eco1.mk

# ECO 2, release 1.2
include flow/eco2.mk

# ECO 3, release 1.3
include flow/eco3.mk
