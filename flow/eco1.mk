# ============================================================================
# eco1.mk : functional ECO 1 on the routed release 1.0
# ============================================================================

ECO1        ?= build/eco1
ECO1_PATCH  ?= eco/l2p_eco1.patch
ECO1_DESIGN ?= eco/design_eco1.json
ECO1_START  ?= $(RESULTS)/6_final.odb
ECO1_LAYOUT := $(ECO1)/layout
ECO1_VARIANT_RESULTS := $(LAYOUT_HOME)/results/ihp-sg13g2/l2p/eco1

# Stamps of the ECO's own, so that the release's folder is only read
ECO1_STAMPS := $(ECO1)/stamps
eco1_stamp = $(addprefix $(ECO1_STAMPS)/,$(addsuffix .sha256,$(1)))

.PRECIOUS: $(ECO1_STAMPS)/%.sha256
$(ECO1_STAMPS)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# Files of release 1.0 are read, never made, so that no rule of the release
# runs from here
eco1_release = $(addprefix $(ECO1_STAMPS)/release/,$(addsuffix .sha256,$(1)))

.PRECIOUS: $(ECO1_STAMPS)/release/%.sha256
$(ECO1_STAMPS)/release/%.sha256: FORCE
	@test -f $* || { echo "$* of release 1.0 is missing"; exit 1; }
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

# Sources of the patched copy: rtl/, tb/ and every file that design.json lists
ECO1_LISTED := $(shell python3 -c "import json; d = json.load(open('design.json')); \
  print(' '.join(d['files'] + d['bench']['files'] + [d['model'], d['spec']]))")
ECO1_RELEASE_FILES := $(sort $(wildcard rtl/* tb/*) $(ECO1_LISTED))

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------
.PHONY: eco1-source eco1-synth
eco1-source: $(ECO1)/source/patched

$(ECO1)/source/patched: $(call eco1_stamp,$(ECO1_RELEASE_FILES) $(ECO1_PATCH))
	rm -rf $(ECO1)/source
	mkdir -p $(ECO1)/source
	cp -r rtl tb $(ECO1)/source/
	for file in $(filter-out rtl/% tb/%,$(ECO1_LISTED)); do \
	  mkdir -p $(ECO1)/source/$$(dirname $$file); cp $$file $(ECO1)/source/$$file; done
	cd $(ECO1)/source && patch -p1 --batch --no-backup-if-mismatch < $(CURDIR)/$(ECO1_PATCH) > patch.log
	cat $(ECO1)/source/patch.log
	touch $@

eco1-synth: $(ECO1)/synth/l2p_top.v

$(ECO1)/synth/files.f: $(ECO1)/source/patched $(call eco1_stamp,$(ECO1_DESIGN))
	mkdir -p $(dir $@)
	python3 -c "import json, os; print('\n'.join(os.path.abspath('$(ECO1)/source/' + f.split('/source/', 1)[1]) \
	  for f in json.load(open('$(ECO1_DESIGN)'))['files']))" > $@
	for file in $$(cat $@); do test -f $$file || { echo "$$file is missing"; exit 1; }; done

$(ECO1)/synth/l2p_top.v: $(ECO1)/synth/files.f $(call eco1_stamp,constraints/l2p_func.sdc tools/synth.tcl)
	$(call synthesize,$<,constraints/l2p_func.sdc,$@.tmp,$(ECO1)/synth/cells.txt,$(ECO1)/synth/synth.log)
	mv $@.tmp $@
	tail -n 12 $(ECO1)/synth/synth.log

# ----------------------------------------------------------------------------
# Registers that changed, and their cones
# ----------------------------------------------------------------------------
ECO1_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: eco1-cone-search
eco1-cone-search: $(ECO1)/cones/search/cones.txt

# Both netlists are simulated with scan_en low, and scan_out, which the
# layout adds, is left out
ECO1_COMPARE = python3 flow/eco1/cones.py $(addprefix --liberty ,$(ECO1_LIBERTY)) \
  --hold scan_en=0 --inserted 'scan_out*'

# Proofs of the cut points side by side, and the solver's time for each.
# The proof that lane 0's stage-1 selection equals the release's took 53 s
# beside another cone step, so 30 s left a copy of that selection behind
# its late terms in 7 of the 18 changed bits.
ECO1_PROOF_JOBS    ?= 8
ECO1_PROOF_SECONDS ?= 300

# The search, which wrote eco/l2p_eco1_cones.txt in run 13. Its candidate
# order followed Python's string hashing until the seed was fixed here, so
# its lists differed from run to run; the layout steps read the kept list.
$(ECO1)/cones/search/cones.txt: $(call eco1_release,$(RESULTS)/6_final.v) \
  $(call eco1_stamp,$(ECO1)/synth/l2p_top.v flow/eco1/cones.py)
	mkdir -p $(dir $@)
	PYTHONHASHSEED=0 $(ECO1_COMPARE) --jobs $(ECO1_PROOF_JOBS) --proof-seconds $(ECO1_PROOF_SECONDS) \
	  --release $(RESULTS)/6_final.v --patched $(ECO1)/synth/l2p_top.v \
	  --cones $@.tmp --report $(dir $@)report.txt | grep -v "^new "
	mv $@.tmp.nets $(dir $@)nets.txt
	mv $@.tmp $@

# The cone list of the ECO, kept in eco/
$(ECO1)/cones/cones.txt: $(call eco1_stamp,eco/l2p_eco1_cones.txt)
	mkdir -p $(dir $@)
	cp eco/l2p_eco1_cones.txt $@

# Whole copies of the cones that eco/l2p_eco1_whole.txt names, which the
# step 3_copies adds after the placement (flow/eco1/copies.tcl)
$(ECO1)/cones/copies.txt: $(call eco1_release,$(RESULTS)/6_final.v) \
  $(call eco1_stamp,$(ECO1)/synth/l2p_top.v flow/eco1/cones.py eco/l2p_eco1_whole.txt)
	mkdir -p $(dir $@)
	PYTHONHASHSEED=0 $(ECO1_COMPARE) --whole eco/l2p_eco1_whole.txt \
	  --release $(RESULTS)/6_final.v --patched $(ECO1)/synth/l2p_top.v \
	  --cones $@.tmp --report $(ECO1)/cones/copies_report.txt
	rm -f $@.tmp.nets
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Layout steps
# ----------------------------------------------------------------------------
# The flow's settings as the release's steps see them, read once
$(ECO1)/flow.env: $(call eco1_stamp,flow/config.mk flow/route.mk flow/clock.mk)
	mkdir -p $(dir $@)
	$(layout_flow) FLOW_VARIANT=eco1 $(addprefix print-,DONT_USE_CELLS FILL_CELLS FAST_LIB_FILES \
	  L2P_ROOT L2P_FUNC_SDC L2P_SHIFT_SDC L2P_RCX_RULES L2P_ECO_SETUP_MARGIN L2P_ECO_HOLD_MARGIN \
	  L2P_ECO_SHIFT_HOLD_MARGIN L2P_ECO_ROUNDS L2P_ECO_ROUTE_ITERATIONS L2P_ECO_ANTENNA_ROUNDS) \
	  | sed -n 's/^\([A-Z0-9_]*\): \(.*\)$$/export \1="\2"/p' > $@.tmp
	test $$(wc -l < $@.tmp) -eq 13
	echo 'export PLATFORM_DIR="$(PLATFORM_DIR)"' >> $@.tmp
	mv $@.tmp $@

# Rounds of detailed routing for the changed nets: the release's 24 left
# violations in run 12's trials, and 64 closed the route
ECO1_ROUTE_ITERATIONS ?= 64

# Setup margin of the ECO's repair. The release's own margin of 0.15 ns
# lies above the 0.112 ns that release 1.0 met at sign-off, so it asked
# repair for slack on release paths that pass at sign-off.
ECO1_SETUP_MARGIN ?= 0.02

# Placement of the new cells (flow/eco1/place.tcl): a new register whose
# cone reads a release net later than ECO1_LATE ns after the clock edge
# stands by its late inputs, with the gates whose inputs come within
# ECO1_LATE_WINDOW ns of its latest; the global placer spreads the rest to
# a target density of ECO1_DENSITY
ECO1_LATE        ?= 7.0
ECO1_LATE_WINDOW ?= 0.8
ECO1_DENSITY     ?= 0.8
# Width of the soft blockages along the SRAMs' edges, in um
ECO1_MACRO_BAND  ?= 100

# Rounds of the routed repair (flow/eco1/repair.tcl), each a repair, a
# route of what it changed and an extraction: up to ECO1_REPAIR_ROUNDS
# until setup meets ECO1_SETUP_MARGIN, and up to ECO1_BACK_ROUNDS more once
# the shifted release cells are back in their places. Run 14's rounds
# gained 30 to 70 ps each after the second, and the release's count of
# four left -0.09 ns, then -0.04 ns after the one round that followed the
# cells' return.
ECO1_REPAIR_ROUNDS ?= 8
ECO1_BACK_ROUNDS   ?= 4

# Setup margin of the repair at the placement's parasitics, once the new
# flops have their clock (flow/eco1/clock_scan.tcl). The ECO's new nets
# route longer than the estimate foretells: in run 13's first pass 1.28
# times their half-perimeter on average and up to 2.2 times on the
# PREFETCH_HITS path, against 1.08 for the release's. With margins of 0,
# 0.3 and 0.9 ns the routed layout missed by 0.91, 0.47 and 0.14 ns after
# the repair at sign-off's parasitics; with 1.2 it met.
ECO1_PLACE_MARGIN ?= 1.2

# Threads of the ECO's layout steps. The placer, the repair and the router
# give the same database again only at the same count; run 13's trials ran
# two side by side at 6.
ECO1_THREADS ?= 6

# eco1_step NAME, INPUT, SCRIPT, MORE_INPUTS: one step from the database
# before it, which writes its own beside its lists and log
define eco1_step
.PHONY: eco1-$(3)
eco1-$(3): $(ECO1_LAYOUT)/$(1).odb

$(ECO1_LAYOUT)/$(1).odb: THREADS = $(ECO1_THREADS)

$(ECO1_LAYOUT)/$(1).odb: $(if $(filter $(ECO1_START),$(2)),$(call eco1_release,$(2)),$(call eco1_stamp,$(2))) \
  $(call eco1_stamp,flow/eco1/common.tcl flow/eco1/$(3).tcl $(4)) $(ECO1)/flow.env
	mkdir -p $(ECO1_LAYOUT)
	rm -f $$@ $(ECO1_LAYOUT)/$(1)_drc.rpt
	. ./$(ECO1)/flow.env && ECO1_INPUT=$(2) ECO1_OUTPUT=$$@ ECO1_CONES=$(ECO1)/cones/cones.txt \
	  ECO1_COPIES=$(ECO1)/cones/copies.txt \
	  ECO1_ROUTE_ITERATIONS=$(ECO1_ROUTE_ITERATIONS) ECO1_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) \
	  ECO1_LATE=$(ECO1_LATE) ECO1_LATE_WINDOW=$(ECO1_LATE_WINDOW) ECO1_DENSITY=$(ECO1_DENSITY) \
	  ECO1_MACRO_BAND=$(ECO1_MACRO_BAND) ECO1_PLACE_MARGIN=$(ECO1_PLACE_MARGIN) \
	  ECO1_REPAIR_ROUNDS=$(ECO1_REPAIR_ROUNDS) ECO1_BACK_ROUNDS=$(ECO1_BACK_ROUNDS) \
	  $$(call layout_script,flow/eco1/$(3).tcl) > $(ECO1_LAYOUT)/$(1).log 2>&1 \
	  || { grep -h "ERROR" $(ECO1_LAYOUT)/$(1).log; tail -n 5 $(ECO1_LAYOUT)/$(1).log; rm -f $$@; exit 1; }
	grep -h "ECO-0[0-9]*[0-9]\] " $(ECO1_LAYOUT)/$(1).log | cut -c1-160 | tail -n 24
endef

$(eval $(call eco1_step,1_cones,$(ECO1_START),cones,$(ECO1)/cones/cones.txt flow/eco1/cone_list.tcl))
$(eval $(call eco1_step,2_place,$(ECO1_LAYOUT)/1_cones.odb,place,flow/eco1/settle.tcl flow/layer_rc.tcl constraints/l2p_func.sdc))
$(eval $(call eco1_step,3_clock_scan,$(ECO1_LAYOUT)/2_place.odb,clock_scan,$(ECO1)/cones/cones.txt flow/layer_rc.tcl constraints/l2p_func.sdc))
$(eval $(call eco1_step,3_copies,$(ECO1_LAYOUT)/3_clock_scan.odb,copies,$(ECO1)/cones/copies.txt flow/eco1/cone_list.tcl flow/eco1/settle.tcl))
$(eval $(call eco1_step,4_route,$(ECO1_LAYOUT)/3_copies.odb,route,))
$(eval $(call eco1_step,5_repair,$(ECO1_LAYOUT)/4_route.odb,repair,flow/layer_rc.tcl flow/scale_spef.py $(FLOW_FILES)))
$(eval $(call eco1_step,6_antenna,$(ECO1_LAYOUT)/5_repair.odb,antenna,))
$(eval $(call eco1_step,7_fill,$(ECO1_LAYOUT)/6_antenna.odb,fill,))

# ----------------------------------------------------------------------------
# Final database, DEF and GDS
# ----------------------------------------------------------------------------
# The filled database is the fill step's result of a flow variant of its
# own, whose final steps write the reports, the DEF and the GDS as the
# release's did.
.PHONY: eco1-final
eco1-final: $(ECO1)/final/l2p_top.gds

$(ECO1)/final/l2p_top.gds: $(call eco1_stamp,$(ECO1_LAYOUT)/7_fill.odb $(FLOW_FILES) flow/clock.mk flow/route.mk) \
  $(call eco1_release,$(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc)
	rm -rf $(ECO1_VARIANT_RESULTS)
	mkdir -p $(ECO1_VARIANT_RESULTS) $(ECO1)/final
	cp $(ECO1_LAYOUT)/7_fill.odb $(ECO1_VARIANT_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc $(ECO1_VARIANT_RESULTS)/
	$(layout_flow) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report
	$(layout_flow) FLOW_VARIANT=eco1 do-gds
	cp $(ECO1_VARIANT_RESULTS)/6_final.odb $(ECO1)/final/l2p_top.odb
	cp $(ECO1_VARIANT_RESULTS)/6_final.def $(ECO1)/final/l2p_top.def
	cp $(ECO1_VARIANT_RESULTS)/6_final.gds $@

$(ECO1)/final/l2p_top.def $(ECO1)/final/l2p_top.odb: $(ECO1)/final/l2p_top.gds

# The final netlist against the patched synthesis, over the cone search's
# random values; sign-off's equiv gives the proof
.PHONY: eco1-compare
eco1-compare: $(ECO1)/final/l2p_top.gds
	$(ECO1_COMPARE) --compare --release $(ECO1_VARIANT_RESULTS)/6_final.v --patched $(ECO1)/synth/l2p_top.v \
	  | tee $(ECO1)/final/compare.txt

# ----------------------------------------------------------------------------
# Worst paths against release 1.0
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, each database
# extracted and scaled to sign-off's corner as the project's reports are
ECO1_PATHS := $(ECO1)/paths

eco1_paths = L2P_DB=$(1) L2P_CORNER=$(2) L2P_SDC=constraints/l2p_func.sdc L2P_CLOCKS=propagated \
  L2P_PARASITICS=scaled:$(ECO1_PATHS)/$(3) L2P_RUN="$(3), commit $(shell git rev-parse --short HEAD)" \
  L2P_START_UTILIZATION=$(L2P_START_UTILIZATION) L2P_TABLE=$(ECO1_PATHS)/$(3).$(2).txt \
  L2P_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) $(call report_script,flow/eco1/paths.tcl) \
  > $(ECO1_PATHS)/$(3).$(2).log 2>&1 || { tail -n 5 $(ECO1_PATHS)/$(3).$(2).log; exit 1; }

.PHONY: eco1-paths
eco1-paths: $(ECO1)/final/l2p_top.odb $(call eco1_release,$(RESULTS)/6_final.odb)
	mkdir -p $(ECO1_PATHS)
	$(call eco1_paths,$(RESULTS)/6_final.odb,slow,release)
	$(call eco1_paths,$(RESULTS)/6_final.odb,fast,release)
	$(call eco1_paths,$(ECO1)/final/l2p_top.odb,slow,eco1)
	$(call eco1_paths,$(ECO1)/final/l2p_top.odb,fast,eco1)
	python3 flow/eco1/paths.py --check setup $(ECO1_PATHS)/release.slow.txt $(ECO1_PATHS)/eco1.slow.txt \
	  | tee $(ECO1_PATHS)/paths.txt
	python3 flow/eco1/paths.py --check hold $(ECO1_PATHS)/release.fast.txt $(ECO1_PATHS)/eco1.fast.txt \
	  | tee -a $(ECO1_PATHS)/paths.txt

# ----------------------------------------------------------------------------
# Cells and nets that the ECO changed
# ----------------------------------------------------------------------------
# Cells added, removed, resized and moved, and nets routed anew, between
# release 1.0's final database and the ECO's, fill cells among them
.PHONY: eco1-changes
eco1-changes: $(ECO1)/final/l2p_top.odb $(call eco1_release,$(RESULTS)/6_final.odb)
	mkdir -p $(ECO1)/changes
	ECO1_DB=$(RESULTS)/6_final.odb ECO1_TABLE=$(ECO1)/changes/release.txt \
	  $(call report_script,flow/eco1/changes.tcl) > $(ECO1)/changes/release.log 2>&1
	ECO1_DB=$(ECO1)/final/l2p_top.odb ECO1_TABLE=$(ECO1)/changes/eco1.txt \
	  $(call report_script,flow/eco1/changes.tcl) > $(ECO1)/changes/eco1.log 2>&1
	python3 flow/eco1/changes.py $(ECO1)/changes/release.txt $(ECO1)/changes/eco1.txt \
	  > $(ECO1)/changes/changes.txt
	head -n 8 $(ECO1)/changes/changes.txt

# ----------------------------------------------------------------------------
# Whole stage
# ----------------------------------------------------------------------------
.PHONY: eco1
eco1: eco1-final eco1-compare eco1-except-check
	head -n 12 $(ECO1)/cones/copies_report.txt

# ----------------------------------------------------------------------------
# Exceptions of the frozen layout
# ----------------------------------------------------------------------------
# The cells that the ECO removed and the flops that it added are listed in
# the ECO's sign-off configuration. eco1-except writes them there, and
# eco1-except-check fails while they are not this ECO's.
ECO1_CONFIG  := signoff/l2p_eco1.toml
ECO1_REMOVED  = $(ECO1_LAYOUT)/1_cones.removed $(ECO1_LAYOUT)/3_clock_scan.removed \
  $(ECO1_LAYOUT)/3_copies.removed

.PHONY: eco1-except eco1-except-check
eco1-except: $(ECO1_LAYOUT)/7_fill.odb
	python3 flow/eco1/frozen_except.py --config $(ECO1_CONFIG) --cones $(ECO1)/cones/cones.txt \
	  --clock $(ECO1_LAYOUT)/3_clock_scan.clock $(ECO1_REMOVED)
	signoff validate $(ECO1_CONFIG)

eco1-except-check: $(ECO1_LAYOUT)/7_fill.odb
	python3 flow/eco1/frozen_except.py --check --config $(ECO1_CONFIG) --cones $(ECO1)/cones/cones.txt \
	  --clock $(ECO1_LAYOUT)/3_clock_scan.clock $(ECO1_REMOVED)

# ----------------------------------------------------------------------------
# Equivalence of the ECO's netlist and the patched synthesis
# ----------------------------------------------------------------------------
# The equivalence checker proves the final netlist against the patched
# synthesis register by register, both without their scan outputs, as
# sign-off's equiv does but in a minute
ECO1_EQUIV := $(ECO1)/equiv

.PHONY: eco1-equivalence
eco1-equivalence: $(ECO1)/final/l2p_top.gds
	rm -rf $(ECO1_EQUIV)/final
	mkdir -p $(ECO1_EQUIV)/final
	python3 tests/equiv/drop_ports.py --port scan_out $(ECO1)/synth/l2p_top.v $(ECO1_EQUIV)/final/golden.v
	python3 tests/equiv/drop_ports.py --port scan_out $(ECO1_VARIANT_RESULTS)/6_final.v $(ECO1_EQUIV)/final/net.v
	$(call equivalence,$(ECO1_EQUIV),final,netlist,$(ECO1_EQUIV)/final/equivalence.log); \
	  status=$$?; tail -n 3 $(ECO1_EQUIV)/final/equivalence.log; exit $$status

# ----------------------------------------------------------------------------
# Picture of the ECO's routed layout
# ----------------------------------------------------------------------------
.PHONY: eco1-picture
eco1-picture: doc/images/l2p_eco1_routed.png

doc/images/l2p_eco1_routed.png: $(ECO1)/final/l2p_top.def flow/picture.tcl
	L2P_ROUTED=1 L2P_DEF=$< L2P_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
	  > $(ECO1)/final/picture.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------
# The views of flow/handoff.mk, made from the ECO's final database into a
# folder of their own, so that release 1.0's stay as they are
ECO1_HANDOFF ?= $(ECO1)/handoff

.PHONY: eco1-handoff
eco1-handoff: $(ECO1)/final/l2p_top.gds
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO1_HANDOFF) FINAL=$(ECO1_VARIANT_RESULTS)/6_final \
	  SIGNED_GDS=$(ECO1)/final/l2p_top.gds \
	  HANDOFF_RUN="build/eco1, commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)"
