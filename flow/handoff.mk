# ============================================================================
# handoff.mk : hand-off views of the routed l2p_top
# ============================================================================
# Every view comes from the final database after the ECO. Nothing here starts
# a layout stage, so a missing database stops the target.

# Release 1.1 sets the first three to the ECO's own (flow/eco1.mk)
HANDOFF      ?= $(BUILD)/handoff
FINAL        ?= $(RESULTS)/6_final
SIGNED_GDS   ?= $(BUILD)/final/l2p_top.gds
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_WORK := $(HANDOFF)/work

# The signed-off database, named in the tables
HANDOFF_RUN ?= $(CHECK_RUN)

# Sign-off times the extracted capacitance by 1.12 with the slow libraries
# and by 0.88 with the fast ones
RC_SCALE_max := 1.12
RC_SCALE_min := 0.88

# Pin windows of the interface specification (sections 8.2 and 9.2)
FILL_WINDOW := 0.6
WB_WINDOW   := 0.5

# The model's tables are interpolated between their slew and load points,
# which moves a port slack by a few ps
READBACK_TOLERANCE := 0.005
READBACK_PORTS     := cmd_valid cmd_data[0] cmd_ready disp_valid[0] disp_ppa[0] fill_data[0] fill_valid \
                      wb_data[0] wb_valid

HANDOFF_VIEWS := l2p_top.gds l2p_top.lef lef_pins.txt l2p_top_slow.lib l2p_top_fast.lib liberty_readback.txt \
  clock_insertion.txt l2p_top.v l2p_top_pg.v l2p_top_max.spef l2p_top_min.spef l2p_func.sdc l2p_shift.sdc \
  l2p_func_propagated.sdc l2p_shift_propagated.sdc l2p_phy_slow.sdc l2p_phy_fast.sdc phy_timing.txt \
  phy_timing.rst fill_lanes_slow.txt fill_lanes_fast.txt wb_lanes_slow.txt wb_lanes_fast.txt

# ----------------------------------------------------------------------------
# Sessions and checks
# ----------------------------------------------------------------------------
# session SETTINGS, SCRIPT, LOG: a layout session whose log holds no error
session = { $(1) $(call report_script,$(2)) > $(3) 2>&1 || { tail -n 20 $(3); false; }; } && \
  ! grep -E '\[ERROR|^Error' $(3)

# corner_env CORNER, SDC, CLOCKS, SPEF: settings of flow/reports/load.tcl
corner_env = PLATFORM_DIR=$(PLATFORM_DIR) L2P_DB=$(FINAL).odb L2P_CORNER=$(1) L2P_SDC=$(2) L2P_CLOCKS=$(3) \
  L2P_PARASITICS=spef:$(HANDOFF)/l2p_top_$(4).spef L2P_RUN="$(HANDOFF_RUN)"

# views_present FOLDER, FILES, LOGS: every view there and not empty, and no
# error in any log
views_present = status=0; \
  for view in $(2); do test -s $(1)/$$view || { echo "missing or empty: $(1)/$$view"; status=1; }; done; \
  if grep -l -E '\[ERROR|^Error' $(3)/*.log; then echo "errors in the logs above"; status=1; fi; \
  [ $$status -eq 0 ]

# chains_stitched NETLIST, FOLDER: 16 scan chains, each whole, and no scan
# flop outside them
chains_stitched = python3 tests/scan/scan_chains.py --netlist $(1) --table $(2)/chains.tsv \
    --include $(2)/chains.svh > $(2)/chains.log && \
  test "$$(grep -c '^chain' $(2)/chains.log)" -eq 16 && \
  ! grep '^chain.*,' $(2)/chains.log && \
  grep ' 0 in no chain' $(2)/chains.log

$(HANDOFF_LOGS) $(HANDOFF_WORK):
	mkdir -p $@

# ----------------------------------------------------------------------------
# All views
# ----------------------------------------------------------------------------
.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc \
  handoff-phy handoff-lanes handoff-selftest

handoff: handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc handoff-phy \
  handoff-lanes
	$(call views_present,$(HANDOFF),$(HANDOFF_VIEWS),$(HANDOFF_LOGS))
	cd $(HANDOFF) && ls -l $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Sign-off reads the copy under final/, which must be this database's own
handoff-gds: $(HANDOFF)/l2p_top.gds

$(HANDOFF)/l2p_top.gds: $(FINAL).gds | $(HANDOFF_LOGS)
	cmp $(SIGNED_GDS) $<
	cp $(SIGNED_GDS) $@

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
handoff-lef: $(HANDOFF)/l2p_top.lef

$(HANDOFF)/l2p_top.lef: $(FINAL).odb $(FINAL).def flow/handoff/abstract.tcl flow/handoff/check_views.py \
  | $(HANDOFF_LOGS) $(HANDOFF_WORK)
	$(call session,L2P_DB=$(FINAL).odb L2P_LEF=$(HANDOFF_WORK)/l2p_top.lef,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/abstract.log)
	python3 flow/handoff/check_views.py lef --lef $(HANDOFF_WORK)/l2p_top.lef --def $(FINAL).def \
	  --table $(HANDOFF_WORK)/lef_pins.txt
	mv $(HANDOFF_WORK)/lef_pins.txt $(HANDOFF)/lef_pins.txt
	mv $(HANDOFF_WORK)/l2p_top.lef $@

# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
handoff-spef: $(HANDOFF)/l2p_top_max.spef $(HANDOFF)/l2p_top_min.spef

$(HANDOFF_WORK)/l2p_top_nominal.spef: $(FINAL).odb flow/handoff/extract.tcl | $(HANDOFF_LOGS) $(HANDOFF_WORK)
	$(call session,PLATFORM_DIR=$(PLATFORM_DIR) L2P_DB=$< L2P_SPEF=$@.tmp,flow/handoff/extract.tcl,$(HANDOFF_LOGS)/extract.log)
	mv $@.tmp $@

# The flow's final report extracted the same database, so the nets must agree
$(HANDOFF)/l2p_top_max.spef $(HANDOFF)/l2p_top_min.spef &: $(HANDOFF_WORK)/l2p_top_nominal.spef \
  flow/scale_spef.py flow/handoff/check_views.py
	python3 flow/scale_spef.py $(RC_SCALE_max) $< $(HANDOFF_WORK)/l2p_top_max.spef
	python3 flow/scale_spef.py $(RC_SCALE_min) $< $(HANDOFF_WORK)/l2p_top_min.spef
	python3 flow/handoff/check_views.py spef --nominal $< --reference $(FINAL).spef \
	  --scaled $(HANDOFF_WORK)/l2p_top_max.spef $(RC_SCALE_max) \
	  --scaled $(HANDOFF_WORK)/l2p_top_min.spef $(RC_SCALE_min) > $(HANDOFF_LOGS)/spef_check.log
	cat $(HANDOFF_LOGS)/spef_check.log
	mv $(HANDOFF_WORK)/l2p_top_max.spef $(HANDOFF_WORK)/l2p_top_min.spef $(HANDOFF)/

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
handoff-netlist: $(HANDOFF)/l2p_top.v $(HANDOFF)/l2p_top_pg.v

$(HANDOFF)/l2p_top.v $(HANDOFF)/l2p_top_pg.v &: $(FINAL).odb $(FINAL).def flow/handoff/netlist.tcl \
  flow/handoff/check_views.py tests/scan/scan_chains.py | $(HANDOFF_LOGS) $(HANDOFF_WORK)
	$(call session,L2P_DB=$(FINAL).odb L2P_NETLIST=$(HANDOFF_WORK)/l2p_top.v \
	  L2P_PG_NETLIST=$(HANDOFF_WORK)/l2p_top_pg.v,flow/handoff/netlist.tcl,$(HANDOFF_LOGS)/netlist.log)
	python3 flow/handoff/check_views.py netlist --netlist $(HANDOFF_WORK)/l2p_top.v \
	  --pg-netlist $(HANDOFF_WORK)/l2p_top_pg.v --def $(FINAL).def > $(HANDOFF_LOGS)/netlist_check.log
	cat $(HANDOFF_LOGS)/netlist_check.log
	$(call chains_stitched,$(HANDOFF_WORK)/l2p_top.v,$(HANDOFF_WORK))
	mv $(HANDOFF_WORK)/l2p_top.v $(HANDOFF_WORK)/l2p_top_pg.v $(HANDOFF)/

# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------
# Copies of the project's constraints, and the form that the routed database
# gives them, with the clocks propagated and the reference registers named
handoff-sdc: $(foreach mode,func shift,$(HANDOFF)/l2p_$(mode).sdc $(HANDOFF)/l2p_$(mode)_propagated.sdc)

$(HANDOFF)/l2p_%.sdc: constraints/l2p_%.sdc | $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF)/l2p_%_propagated.sdc: constraints/l2p_%.sdc $(FINAL).odb $(HANDOFF)/l2p_top_max.spef \
  $(HANDOFF)/l2p_top_min.spef flow/handoff/constraints.tcl | $(HANDOFF_LOGS) $(HANDOFF_WORK)
	$(call session,PLATFORM_DIR=$(PLATFORM_DIR) L2P_DB=$(FINAL).odb L2P_SDC=$< \
	  L2P_SLOW_SPEF=$(HANDOFF)/l2p_top_max.spef L2P_FAST_SPEF=$(HANDOFF)/l2p_top_min.spef \
	  L2P_WRITTEN_SDC=$(HANDOFF_WORK)/$(notdir $@),flow/handoff/constraints.tcl,$(HANDOFF_LOGS)/sdc_$*.log)
	grep -q '^set_propagated_clock' $(HANDOFF_WORK)/$(notdir $@)
	grep -q '^create_clock' $(HANDOFF_WORK)/$(notdir $@)
	mv $(HANDOFF_WORK)/$(notdir $@) $@

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The models are written from the functional constraints without their
# driving cells, since a driving cell on the clock pin goes into every arc.
# Each corner has a session of its own, so that a generated clock takes its
# latency from the same corner as the data.
handoff-liberty: $(HANDOFF)/liberty_readback.txt $(HANDOFF)/clock_insertion.txt

$(HANDOFF_WORK)/l2p_func_model.sdc: constraints/l2p_func.sdc | $(HANDOFF_WORK)
	grep -v '^set_driving_cell' $< > $@.tmp
	! grep -q 'set_driving_cell' $@.tmp
	mv $@.tmp $@

$(HANDOFF_WORK)/l2p_shell.v: $(HANDOFF)/l2p_top.v flow/handoff/model_top.py | $(HANDOFF_WORK)
	python3 flow/handoff/model_top.py $< $@

# corner_views CORNER, SPEF: the model, its readback, the PHY windows and the
# lane reports of one corner
define corner_views
$(HANDOFF)/l2p_top_$(1).lib $(HANDOFF_WORK)/block_slack_$(1).txt &: $(FINAL).odb $(HANDOFF)/l2p_top_$(2).spef \
  $(HANDOFF_WORK)/l2p_func_model.sdc flow/reports/load.tcl flow/handoff/model.tcl flow/handoff/port_slack.tcl \
  | $(HANDOFF_LOGS)
	$(call session,$(call corner_env,$(1),$(HANDOFF_WORK)/l2p_func_model.sdc,ideal,$(2)) \
	  L2P_LIBERTY=$(HANDOFF_WORK)/l2p_top_$(1).lib L2P_SLACKS=$(HANDOFF_WORK)/block_slack_$(1).txt \
	  L2P_PORTS='$(READBACK_PORTS)',flow/handoff/model.tcl,$(HANDOFF_LOGS)/model_$(1).log)
	mv $(HANDOFF_WORK)/l2p_top_$(1).lib $(HANDOFF)/l2p_top_$(1).lib

$(HANDOFF_WORK)/model_slack_$(1).txt: $(HANDOFF)/l2p_top_$(1).lib $(HANDOFF_WORK)/l2p_shell.v \
  $(HANDOFF_WORK)/l2p_func_model.sdc flow/handoff/readback.tcl flow/handoff/port_slack.tcl
	$(call session,L2P_LIBERTY=$(HANDOFF)/l2p_top_$(1).lib L2P_TOP=$(HANDOFF_WORK)/l2p_shell.v \
	  L2P_SDC=$(HANDOFF_WORK)/l2p_func_model.sdc L2P_SLACKS=$(HANDOFF_WORK)/model_slack_$(1).tmp \
	  L2P_PORTS='$(READBACK_PORTS)',flow/handoff/readback.tcl,$(HANDOFF_LOGS)/readback_$(1).log)
	mv $(HANDOFF_WORK)/model_slack_$(1).tmp $(HANDOFF_WORK)/model_slack_$(1).txt

$(HANDOFF_WORK)/phy_windows_$(1).txt: $(FINAL).odb $(HANDOFF)/l2p_top_$(2).spef constraints/l2p_func.sdc \
  flow/reports/load.tcl flow/handoff/phy.tcl | $(HANDOFF_LOGS) $(HANDOFF_WORK)
	$(call session,$(call corner_env,$(1),constraints/l2p_func.sdc,propagated,$(2)) \
	  L2P_WINDOWS=$(HANDOFF_WORK)/phy_windows_$(1).tmp,flow/handoff/phy.tcl,$(HANDOFF_LOGS)/phy_$(1).log)
	mv $(HANDOFF_WORK)/phy_windows_$(1).tmp $(HANDOFF_WORK)/phy_windows_$(1).txt

$(HANDOFF)/fill_lanes_$(1).txt $(HANDOFF)/wb_lanes_$(1).txt &: $(FINAL).odb $(HANDOFF)/l2p_top_$(2).spef \
  constraints/l2p_func.sdc flow/reports/load.tcl flow/reports/fill_lanes.tcl flow/reports/wb_lanes.tcl \
  flow/handoff/report_file.tcl | $(HANDOFF_LOGS) $(HANDOFF_WORK)
	$(call session,$(call corner_env,$(1),constraints/l2p_func.sdc,propagated,$(2)) \
	  L2P_REPORT_FILE=$(HANDOFF_WORK)/fill_lanes_$(1).txt,flow/reports/fill_lanes.tcl,$(HANDOFF_LOGS)/fill_lanes_$(1).log)
	$(call session,$(call corner_env,$(1),constraints/l2p_func.sdc,propagated,$(2)) \
	  L2P_REPORT_FILE=$(HANDOFF_WORK)/wb_lanes_$(1).txt,flow/reports/wb_lanes.tcl,$(HANDOFF_LOGS)/wb_lanes_$(1).log)
	mv $(HANDOFF_WORK)/fill_lanes_$(1).txt $(HANDOFF_WORK)/wb_lanes_$(1).txt $(HANDOFF)/
endef

$(eval $(call corner_views,slow,max))
$(eval $(call corner_views,fast,min))

$(HANDOFF)/liberty_readback.txt: $(foreach corner,slow fast,$(HANDOFF_WORK)/block_slack_$(corner).txt \
  $(HANDOFF_WORK)/model_slack_$(corner).txt) flow/handoff/compare_slack.py
	python3 flow/handoff/compare_slack.py --tolerance $(READBACK_TOLERANCE) --run "$(HANDOFF_RUN)" \
	  $(foreach corner,slow fast,--corner $(corner) $(HANDOFF_WORK)/block_slack_$(corner).txt \
	    $(HANDOFF_WORK)/model_slack_$(corner).txt) --table $@.tmp
	mv $@.tmp $@

$(HANDOFF)/clock_insertion.txt: $(HANDOFF)/l2p_top_slow.lib $(HANDOFF)/l2p_top_fast.lib $(HANDOFF)/l2p_top.v \
  flow/handoff/check_views.py
	python3 flow/handoff/check_views.py liberty --netlist $(HANDOFF)/l2p_top.v --summary $@.tmp \
	  $(HANDOFF)/l2p_top_slow.lib $(HANDOFF)/l2p_top_fast.lib
	cat $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Flash PHY view and lane reports
# ----------------------------------------------------------------------------
# SDC for the PHY's own timing run, one file a corner, and the table of the
# integration notes in text and reStructuredText
handoff-phy: $(HANDOFF)/phy_timing.txt

$(HANDOFF)/phy_timing.txt $(HANDOFF)/phy_timing.rst $(HANDOFF)/l2p_phy_slow.sdc $(HANDOFF)/l2p_phy_fast.sdc &: \
  $(HANDOFF_WORK)/phy_windows_slow.txt $(HANDOFF_WORK)/phy_windows_fast.txt flow/handoff/phy_view.py
	python3 flow/handoff/phy_view.py --run "$(HANDOFF_RUN)" --fill-window $(FILL_WINDOW) \
	  --wb-window $(WB_WINDOW) $(foreach corner,slow fast,--windows $(corner) $(HANDOFF_WORK)/phy_windows_$(corner).txt) \
	  --sdc $(HANDOFF_WORK)/l2p_phy_CORNER.sdc --text $(HANDOFF_WORK)/phy_timing.txt --rst $(HANDOFF_WORK)/phy_timing.rst
	mv $(HANDOFF_WORK)/l2p_phy_slow.sdc $(HANDOFF_WORK)/l2p_phy_fast.sdc $(HANDOFF_WORK)/phy_timing.rst $(HANDOFF)/
	mv $(HANDOFF_WORK)/phy_timing.txt $(HANDOFF)/phy_timing.txt

handoff-lanes: $(foreach corner,slow fast,$(HANDOFF)/fill_lanes_$(corner).txt $(HANDOFF)/wb_lanes_$(corner).txt)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check of the views on a bad copy must fail: a missing view, an empty
# view, an error in a log, a LEF pin on another layer, a model without a pin,
# a model whose fill_data[0] checks are 0.1 ns off, a netlist with a cut chain,
# a supply left open, a SPEF at the wrong scale and a PHY window that the pins
# miss.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest

handoff-selftest: handoff
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)/views $(HANDOFF_SELFTEST)/logs
	for view in $(filter-out l2p_top.lef,$(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_SELFTEST)/views/; done
	! ( $(call views_present,$(HANDOFF_SELFTEST)/views,$(HANDOFF_VIEWS),$(HANDOFF_LOGS)) )
	: > $(HANDOFF_SELFTEST)/views/l2p_top.lef
	! ( $(call views_present,$(HANDOFF_SELFTEST)/views,$(HANDOFF_VIEWS),$(HANDOFF_LOGS)) )
	ln -sf $(abspath $(HANDOFF))/l2p_top.lef $(HANDOFF_SELFTEST)/views/l2p_top.lef
	$(call views_present,$(HANDOFF_SELFTEST)/views,$(HANDOFF_VIEWS),$(HANDOFF_LOGS))
	cp $(HANDOFF_LOGS)/*.log $(HANDOFF_SELFTEST)/logs/
	echo "[ERROR GRT-0000] planted" >> $(HANDOFF_SELFTEST)/logs/abstract.log
	! ( $(call views_present,$(HANDOFF_SELFTEST)/views,$(HANDOFF_VIEWS),$(HANDOFF_SELFTEST)/logs) )
	sed '0,/^      LAYER Metal3 ;/s//      LAYER Metal4 ;/' $(HANDOFF)/l2p_top.lef > $(HANDOFF_SELFTEST)/moved_pin.lef
	! python3 flow/handoff/check_views.py lef --lef $(HANDOFF_SELFTEST)/moved_pin.lef --def $(FINAL).def \
	  --table $(HANDOFF_SELFTEST)/lef_pins.txt
	grep "^FAIL" $(HANDOFF_SELFTEST)/lef_pins.txt
	sed 's/pin("fill_valid")/pin("fill_valid_x")/' $(HANDOFF)/l2p_top_slow.lib > $(HANDOFF_SELFTEST)/no_pin.lib
	! python3 flow/handoff/check_views.py liberty --netlist $(HANDOFF)/l2p_top.v \
	  --summary $(HANDOFF_SELFTEST)/clock_insertion.txt $(HANDOFF_SELFTEST)/no_pin.lib $(HANDOFF)/l2p_top_fast.lib
	grep "^FAIL" $(HANDOFF_SELFTEST)/clock_insertion.txt
	python3 flow/handoff/tamper_liberty.py --pin 'fill_data[0]' --offset 0.1 $(HANDOFF)/l2p_top_slow.lib \
	  $(HANDOFF_SELFTEST)/shifted.lib
	$(call session,L2P_LIBERTY=$(HANDOFF_SELFTEST)/shifted.lib L2P_TOP=$(HANDOFF_WORK)/l2p_shell.v \
	  L2P_SDC=$(HANDOFF_WORK)/l2p_func_model.sdc L2P_SLACKS=$(HANDOFF_SELFTEST)/model_slack_slow.txt \
	  L2P_PORTS='$(READBACK_PORTS)',flow/handoff/readback.tcl,$(HANDOFF_SELFTEST)/readback.log)
	! python3 flow/handoff/compare_slack.py --tolerance $(READBACK_TOLERANCE) --run selftest \
	  --corner slow $(HANDOFF_WORK)/block_slack_slow.txt $(HANDOFF_SELFTEST)/model_slack_slow.txt \
	  --table $(HANDOFF_SELFTEST)/liberty_readback.txt
	python3 tests/cases/scan_bad_netlist.py --fault cut_link $(HANDOFF)/l2p_top.v $(HANDOFF_SELFTEST)/cut_chain.v
	! ( $(call chains_stitched,$(HANDOFF_SELFTEST)/cut_chain.v,$(HANDOFF_SELFTEST)) )
	grep -m 1 '^chain.*,' $(HANDOFF_SELFTEST)/chains.log
	sed '0,/^    .VSS(VSS));/s//    );/' $(HANDOFF)/l2p_top_pg.v > $(HANDOFF_SELFTEST)/open_supply.v
	! python3 flow/handoff/check_views.py netlist --netlist $(HANDOFF)/l2p_top.v \
	  --pg-netlist $(HANDOFF_SELFTEST)/open_supply.v --def $(FINAL).def
	! python3 flow/handoff/check_views.py spef --nominal $(HANDOFF_WORK)/l2p_top_nominal.spef \
	  --scaled $(HANDOFF)/l2p_top_max.spef $(RC_SCALE_min)
	sed 's/^\(wb   wb_data\[0\] *\)\S*/\1 0.6000/' $(HANDOFF_WORK)/phy_windows_slow.txt > $(HANDOFF_SELFTEST)/late_wb.txt
	! python3 flow/handoff/phy_view.py --run selftest --fill-window $(FILL_WINDOW) --wb-window $(WB_WINDOW) \
	  --windows slow $(HANDOFF_SELFTEST)/late_wb.txt --sdc $(HANDOFF_SELFTEST)/l2p_phy_CORNER.sdc \
	  --text $(HANDOFF_SELFTEST)/phy_timing.txt --rst $(HANDOFF_SELFTEST)/phy_timing.rst
	grep "FAIL" $(HANDOFF_SELFTEST)/phy_timing.txt
	@echo "HANDOFF SELFTEST PASS: every check failed on its bad input"
