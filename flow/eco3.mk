# ============================================================================
# eco3.mk : functional ECO 3 on the routed release 1.2
# ============================================================================
# ECO 3 delays the write-back read pointer that the core side sees by three
# wb_ref_clk edges (eco/l2p_eco3.patch). Its netlist is release 1.1's
# synthesis with the edit that the layout gets (flow/eco3/edit_list.py),
# proved equal to a synthesis of the patched RTL. The layout steps start at
# ECO 2's final database: the edit, its route, core_clk leaves grown until
# the latest sink meets the insertion target with the late derate
# (flow/eco3/clock.tcl), timing, and the antenna repair and fill of ECO 1
# (flow/eco1/common.tcl, route.tcl, antenna.tcl, fill.tcl).

ECO3        ?= build/eco3
ECO3_PATCH  ?= eco/l2p_eco3.patch
ECO3_DESIGN ?= eco/design_eco3.json
ECO3_START  ?= $(ECO2)/final/l2p_top.odb
ECO3_LAYOUT := $(ECO3)/layout
ECO3_VARIANT_RESULTS := $(LAYOUT_HOME)/results/ihp-sg13g2/l2p/eco3

ECO3_STAMPS := $(ECO3)/stamps
eco3_stamp = $(addprefix $(ECO3_STAMPS)/,$(addsuffix .sha256,$(1)))

.PRECIOUS: $(ECO3_STAMPS)/%.sha256
$(ECO3_STAMPS)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# Files of the releases before are read, never made here
eco3_start = $(addprefix $(ECO3_STAMPS)/start/,$(addsuffix .sha256,$(1)))

.PRECIOUS: $(ECO3_STAMPS)/start/%.sha256
$(ECO3_STAMPS)/start/%.sha256: FORCE
	@test -f $* || { echo "$* of release 1.2 is missing: run make eco2 first"; exit 1; }
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# Release 1.0's files with ECO 1's patch and then ECO 3's
.PHONY: eco3-source
eco3-source: $(ECO3)/source/patched

$(ECO3)/source/patched: $(call eco3_stamp,$(ECO1_RELEASE_FILES) $(ECO1_PATCH) $(ECO3_PATCH))
	rm -rf $(ECO3)/source
	mkdir -p $(ECO3)/source
	cp -r rtl tb $(ECO3)/source/
	for file in $(filter-out rtl/% tb/%,$(ECO1_LISTED)); do \
	  mkdir -p $(ECO3)/source/$$(dirname $$file); cp $$file $(ECO3)/source/$$file; done
	cd $(ECO3)/source && patch -p1 --batch --no-backup-if-mismatch < $(CURDIR)/$(ECO1_PATCH) > patch.log
	cd $(ECO3)/source && patch -p1 --batch --no-backup-if-mismatch < $(CURDIR)/$(ECO3_PATCH) >> patch.log
	cat $(ECO3)/source/patch.log
	touch $@

$(ECO3)/files.f: $(ECO3)/source/patched $(call eco3_stamp,$(ECO3_DESIGN))
	mkdir -p $(dir $@)
	python3 -c "import json, os; print('\n'.join(os.path.abspath('$(ECO3)/source/' + f.split('/source/', 1)[1]) \
	  for f in json.load(open('$(ECO3_DESIGN)'))['files']))" > $@
	for file in $$(cat $@); do test -f $$file || { echo "$$file is missing"; exit 1; }; done

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The edit of release 1.1's synthesis, and the edit list of release 1.2's
# final netlist, which names the layout's cells
.PHONY: eco3-netlist
eco3-netlist: $(ECO3)/synth/l2p_top.v

$(ECO3)/synth/l2p_top.v: $(call eco3_start,$(ECO1)/synth/l2p_top.v) $(call eco3_stamp,flow/eco3/edit_list.py)
	mkdir -p $(dir $@)
	python3 flow/eco3/edit_list.py --netlist $(ECO1)/synth/l2p_top.v --edits $(ECO3)/synth/edits.txt \
	  --output $@.tmp
	mv $@.tmp $@

$(ECO3_LAYOUT)/edits.txt: $(call eco3_start,$(ECO2_VARIANT_RESULTS)/6_final.v) $(call eco3_stamp,flow/eco3/edit_list.py)
	mkdir -p $(dir $@)
	python3 flow/eco3/edit_list.py --netlist $(ECO2_VARIANT_RESULTS)/6_final.v --edits $@.tmp
	mv $@.tmp $@

# The edited netlist against a synthesis of the patched RTL, register by
# register
ECO3_EQUIV := $(ECO3)/equiv

$(ECO3)/patched_synth/l2p_top.v: $(ECO3)/files.f $(call eco3_stamp,constraints/l2p_func.sdc tools/synth.tcl)
	mkdir -p $(dir $@)
	$(call synthesize,$<,constraints/l2p_func.sdc,$@.tmp,$(dir $@)cells.txt,$(dir $@)synth.log)
	mv $@.tmp $@

.PHONY: eco3-netlist-check
eco3-netlist-check: $(ECO3)/synth/l2p_top.v $(ECO3)/patched_synth/l2p_top.v
	rm -rf $(ECO3_EQUIV)/netlist
	mkdir -p $(ECO3_EQUIV)/netlist
	cp $(ECO3)/patched_synth/l2p_top.v $(ECO3_EQUIV)/netlist/golden.v
	cp $(ECO3)/synth/l2p_top.v $(ECO3_EQUIV)/netlist/net.v
	$(call equivalence,$(ECO3_EQUIV),netlist,netlist,$(ECO3_EQUIV)/netlist/equivalence.log); \
	  status=$$?; tail -n 3 $(ECO3_EQUIV)/netlist/equivalence.log; exit $$status

# The edit without its pin moves, whose published pointer still reads
# read_taken, must be found different
.PHONY: eco3-netlist-selftest
eco3-netlist-selftest: $(ECO3)/patched_synth/l2p_top.v $(call eco3_start,$(ECO1)/synth/l2p_top.v)
	rm -rf $(ECO3_EQUIV)/unmoved
	mkdir -p $(ECO3_EQUIV)/unmoved
	cp $(ECO3)/patched_synth/l2p_top.v $(ECO3_EQUIV)/unmoved/golden.v
	python3 tests/cases/eco3_without_moves.py $(ECO1)/synth/l2p_top.v $(ECO3_EQUIV)/unmoved/net.v
	$(call equivalence,$(ECO3_EQUIV),unmoved,netlist,$(ECO3_EQUIV)/unmoved/equivalence.log,difference); \
	  status=$$?; tail -n 3 $(ECO3_EQUIV)/unmoved/equivalence.log; exit $$status

# ----------------------------------------------------------------------------
# Layout steps
# ----------------------------------------------------------------------------
# Rounds of detailed routing for the changed nets, as in ECO 1
ECO3_ROUTE_ITERATIONS ?= 64

# Threads of the ECO's layout steps, pinned so that each step repeats
ECO3_THREADS ?= 8

# Latest core_clk sink that the clock step leaves, in ns with the late
# derate, against the target of 3.0 ns. The step and the clock report both
# time the extraction scaled to the slow corner; the 2 ps cover the route
# of the resized leaves' nets and the fill. In the first trials the step
# reached 2.996 ns, where the west_middle tap's delay chain, packed in its
# row, leaves no cell that grows in place.
ECO3_INSERTION ?= 2.998

# Share of each layer's tracks that the global router leaves out for the
# resized leaves' nets, as in ECO 2 (flow/eco2/sizes.tcl, route_layers)
ECO3_LAYER_ADJUSTMENT ?= 0.0

# eco3_step NAME, INPUT, SCRIPT, MORE_INPUTS
define eco3_step
.PHONY: eco3-$(1)
eco3-$(1): $(ECO3_LAYOUT)/$(1).odb

$(ECO3_LAYOUT)/$(1).odb: THREADS = $(ECO3_THREADS)

$(ECO3_LAYOUT)/$(1).odb: $(if $(filter $(ECO3_START),$(2)),$(call eco3_start,$(2)),$(call eco3_stamp,$(2))) \
  $(call eco3_stamp,flow/eco1/common.tcl $(3) $(4)) $(ECO1)/flow.env
	mkdir -p $(ECO3_LAYOUT)
	rm -f $$@ $(ECO3_LAYOUT)/$(1)_drc.rpt
	. ./$(ECO1)/flow.env && ECO1_INPUT=$(2) ECO1_OUTPUT=$$@ ECO1_ROUTE_ITERATIONS=$(ECO3_ROUTE_ITERATIONS) \
	  ECO3_EDITS=$(ECO3_LAYOUT)/edits.txt ECO3_INSERTION=$(ECO3_INSERTION) \
	  ECO2_LAYER_ADJUSTMENT=$(ECO3_LAYER_ADJUSTMENT) \
	  $$(call layout_script,$(3)) > $(ECO3_LAYOUT)/$(1).log 2>&1 \
	  || { grep -h "ERROR" $(ECO3_LAYOUT)/$(1).log; tail -n 5 $(ECO3_LAYOUT)/$(1).log; rm -f $$@; exit 1; }
	grep -h "ECO-0[0-9]*[0-9]\] " $(ECO3_LAYOUT)/$(1).log | cut -c1-160 | tail -n 30
endef

ECO3_TIMED := flow/eco2/timing.tcl flow/layer_rc.tcl flow/scale_spef.py constraints/l2p_func.sdc constraints/l2p_shift.sdc

$(eval $(call eco3_step,1_edit,$(ECO3_START),flow/eco3/edit.tcl,$(ECO3_LAYOUT)/edits.txt))
$(eval $(call eco3_step,2_route,$(ECO3_LAYOUT)/1_edit.odb,flow/eco1/route.tcl,))
$(eval $(call eco3_step,3_clock,$(ECO3_LAYOUT)/2_route.odb,flow/eco3/clock.tcl,$(ECO3_TIMED) flow/eco2/sizes.tcl))
$(eval $(call eco3_step,4_timing,$(ECO3_LAYOUT)/3_clock.odb,flow/eco3/timing.tcl,$(ECO3_TIMED)))
$(eval $(call eco3_step,5_antenna,$(ECO3_LAYOUT)/4_timing.odb,flow/eco1/antenna.tcl,))
$(eval $(call eco3_step,6_fill,$(ECO3_LAYOUT)/5_antenna.odb,flow/eco1/fill.tcl,))

# ----------------------------------------------------------------------------
# Final database, DEF and GDS
# ----------------------------------------------------------------------------
.PHONY: eco3-final
eco3-final: $(ECO3)/final/l2p_top.gds

$(ECO3)/final/l2p_top.gds: $(call eco3_stamp,$(ECO3_LAYOUT)/6_fill.odb $(FLOW_FILES) flow/clock.mk flow/route.mk) \
  $(call eco3_start,$(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc)
	rm -rf $(ECO3_VARIANT_RESULTS)
	mkdir -p $(ECO3_VARIANT_RESULTS) $(ECO3)/final
	cp $(ECO3_LAYOUT)/6_fill.odb $(ECO3_VARIANT_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc $(ECO3_VARIANT_RESULTS)/
	$(layout_flow) FLOW_VARIANT=eco3 do-6_final.sdc do-6_report
	$(layout_flow) FLOW_VARIANT=eco3 do-gds
	cp $(ECO3_VARIANT_RESULTS)/6_final.odb $(ECO3)/final/l2p_top.odb
	cp $(ECO3_VARIANT_RESULTS)/6_final.def $(ECO3)/final/l2p_top.def
	cp $(ECO3_VARIANT_RESULTS)/6_final.gds $@

$(ECO3)/final/l2p_top.def $(ECO3)/final/l2p_top.odb: $(ECO3)/final/l2p_top.gds

# The final netlist against the edited synthesis, register by register
.PHONY: eco3-equivalence
eco3-equivalence: $(ECO3)/final/l2p_top.gds
	rm -rf $(ECO3_EQUIV)/final
	mkdir -p $(ECO3_EQUIV)/final
	python3 tests/equiv/drop_ports.py --port scan_out $(ECO3)/synth/l2p_top.v $(ECO3_EQUIV)/final/golden.v
	python3 tests/equiv/drop_ports.py --port scan_out $(ECO3_VARIANT_RESULTS)/6_final.v $(ECO3_EQUIV)/final/net.v
	$(call equivalence,$(ECO3_EQUIV),final,netlist,$(ECO3_EQUIV)/final/equivalence.log); \
	  status=$$?; tail -n 3 $(ECO3_EQUIV)/final/equivalence.log; exit $$status

.PHONY: eco3
eco3: eco3-netlist-check eco3-final eco3-equivalence eco3-except-check

# ----------------------------------------------------------------------------
# Exceptions of the frozen layout
# ----------------------------------------------------------------------------
# The cells that the edit left without loads are removed; eco3-except
# writes them into the sign-off configuration, and eco3-except-check fails
# while they differ. The clock trees are not kept, so the new flops on their
# leaf nets need no exception.
ECO3_CONFIG := signoff/l2p_eco3.toml

.PHONY: eco3-except eco3-except-check
eco3-except: $(ECO3_LAYOUT)/6_fill.odb
	python3 flow/eco3/frozen_except.py --config $(ECO3_CONFIG) \
	  --removed $(ECO3_LAYOUT)/1_edit.removed
	signoff validate $(ECO3_CONFIG)

eco3-except-check: $(ECO3_LAYOUT)/6_fill.odb
	python3 flow/eco3/frozen_except.py --check --config $(ECO3_CONFIG) \
	  --removed $(ECO3_LAYOUT)/1_edit.removed

# ----------------------------------------------------------------------------
# Worst paths, changes and hand-off views against release 1.2
# ----------------------------------------------------------------------------
ECO3_PATHS := $(ECO3)/paths

.PHONY: eco3-paths
eco3-paths: ECO1_PATHS = $(ECO3_PATHS)
eco3-paths: $(ECO3)/final/l2p_top.odb $(call eco3_start,$(ECO3_START))
	mkdir -p $(ECO3_PATHS)
	$(call eco1_paths,$(ECO3_START),slow,release_1.2)
	$(call eco1_paths,$(ECO3_START),fast,release_1.2)
	$(call eco1_paths,$(ECO3)/final/l2p_top.odb,slow,eco3)
	$(call eco1_paths,$(ECO3)/final/l2p_top.odb,fast,eco3)
	python3 flow/eco1/paths.py --check setup --names "release 1.2,ECO 3" \
	  $(ECO3_PATHS)/release_1.2.slow.txt $(ECO3_PATHS)/eco3.slow.txt | tee $(ECO3_PATHS)/paths.txt
	python3 flow/eco1/paths.py --check hold --names "release 1.2,ECO 3" \
	  $(ECO3_PATHS)/release_1.2.fast.txt $(ECO3_PATHS)/eco3.fast.txt | tee -a $(ECO3_PATHS)/paths.txt

.PHONY: eco3-changes
eco3-changes: $(ECO3)/final/l2p_top.odb $(call eco3_start,$(ECO3_START))
	mkdir -p $(ECO3)/changes
	ECO1_DB=$(ECO3_START) ECO1_TABLE=$(ECO3)/changes/release_1.2.txt \
	  $(call report_script,flow/eco1/changes.tcl) > $(ECO3)/changes/release_1.2.log 2>&1
	ECO1_DB=$(ECO3)/final/l2p_top.odb ECO1_TABLE=$(ECO3)/changes/eco3.txt \
	  $(call report_script,flow/eco1/changes.tcl) > $(ECO3)/changes/eco3.log 2>&1
	python3 flow/eco1/changes.py $(ECO3)/changes/release_1.2.txt $(ECO3)/changes/eco3.txt \
	  > $(ECO3)/changes/changes.txt
	head -n 8 $(ECO3)/changes/changes.txt

ECO3_HANDOFF ?= $(ECO3)/handoff

.PHONY: eco3-handoff
eco3-handoff: $(ECO3)/final/l2p_top.gds
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO3_HANDOFF) FINAL=$(ECO3_VARIANT_RESULTS)/6_final \
	  SIGNED_GDS=$(ECO3)/final/l2p_top.gds \
	  HANDOFF_RUN="build/eco3, commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)"

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
# Sign-off's function checks of ECO 3's sources, which CI runs
.PHONY: eco3-function
eco3-function: eco3-source
	signoff run $(ECO3_CONFIG) --only lock,design,bench -j 4 --out build/signoff-eco3-function

# The write-back reset run of ECO 3's bench, with release 1.2's write-back
# engine (rtl/, which ECO 1's patch leaves as it is) in place of the patched
# one, must fail the sweep of wb_rst_n around a frame's trailer
ECO3_BENCH_SELFTEST := $(ECO3)/bench_selftest
ECO3_BENCH_FILES     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO3_DESIGN)'))['bench']['files']))")

.PHONY: eco3-bench-selftest
eco3-bench-selftest: $(ECO3)/files.f
	mkdir -p $(ECO3_BENCH_SELFTEST)
	sed 's#/$(ECO3)/source/rtl/l2p_wb_engine.sv$$#/rtl/l2p_wb_engine.sv#' $< > $(ECO3_BENCH_SELFTEST)/files.f
	printf '%s\n' $(abspath $(ECO3_BENCH_FILES)) $(KIT_MODELS) >> $(ECO3_BENCH_SELFTEST)/files.f
	grep -x "$(CURDIR)/rtl/l2p_wb_engine.sv" $(ECO3_BENCH_SELFTEST)/files.f
	! $(call simulate,$(ECO3_BENCH_SELFTEST)/files.f,l2p_tb,+test=wb_reset,$(ECO3_BENCH_SELFTEST)/wb_reset.log)
	grep "never sent whole\|sweep around the trailer failed" $(ECO3_BENCH_SELFTEST)/wb_reset.log

# The cells that ECO 3 added or resized, over release 1.2's placement
.PHONY: eco3-changes-picture
eco3-changes-picture: $(ECO3)/final/l2p_top.def
	mkdir -p $(ECO3)/changes
	$(call eco_picture,$(ECO2)/final/l2p_top.def,$<,$(ECO3)/changes/l2p_eco3_changes.png)
