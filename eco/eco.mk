# Prefetch-disable ECO on release 1.2's layout: patched sources, reference synthesis, layout and sign-off

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO_SOURCES := design.json $(RTL_FILES) $(wildcard tb/*.sv) model/atp_model.py tests/test_model.py

.PHONY: eco-src eco-bench

# The patches apply to a copy, so that the checkout keeps release 1.2's sources. The copy's
# design.json names the copied files.
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/source.py)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/
	@for p in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$p || exit 1; done
	$(PYTHON) eco/source.py $(ECO_SRC)

eco-bench: $(ECO_SRC)/design.json
	signoff run signoff/atp_eco.toml --only lock,design,bench --out build/signoff-eco-bench

# Resynthesis of the patched RTL with release 1.2's script: the reference for equivalence only
ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# Only the RTL patch changes the reference; the copy is made first.
$(ECO_BUILD)/synth.v: $(call stamp,eco/rtl.patch $(RTL_FILES) flow/synth.tcl flow/abc_delay.script flow/settings.tcl) | $(ECO_SRC)/design.json
	@mkdir -p $(ECO_BUILD)/logs
	BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" $(YOSYS) -l $(ECO_BUILD)/logs/synth.log -c flow/synth.tcl
	@grep -A2 "cells$$" $(ECO_BUILD)/synth_stat.txt | head -1

# ECO layout, in stages from release 1.2's final database
ECO_START := $(BUILD)/final.odb
ECO_SETTINGS := $(BACKEND_SETTINGS) $(CONSTRAINTS)
ECO_LOGS := $(ECO_BUILD)/logs
.PHONY: eco-layout eco-reports eco-signoff

define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	BUILD=$(ECO_BUILD) $(1) > $(ECO_LOGS)/$(2).log 2>&1 || (tail -20 $(ECO_LOGS)/$(2).log; rm -f $@; false)
endef

$(ECO_BUILD)/start.spef: $(call stamp,$(ECO_START) eco/extract.tcl $(SETTINGS))
	$(call eco_stage,ECO_DB=$(ECO_START) ECO_SPEF=$@ $(OPENROAD) eco/extract.tcl,extract_start)

# Cells are placed by the detailed placer, then moved where no held wire crosses them (eco/clear.py).
ECO_PYTHON := openroad -python -no_init -no_splash -exit
$(ECO_BUILD)/placed.odb: $(ECO_BUILD)/start.spef $(call stamp,$(ECO_START) eco/place.tcl eco/clear.py eco/splice.py $(ECO_SETTINGS))
	$(call eco_stage,ECO_START=$(ECO_START) $(OPENROAD) eco/place.tcl,place)
	$(call eco_stage,ECO_IN=$@ ECO_OUT=$@ ECO_CELLS=$(ECO_BUILD)/placed_cells.txt $(ECO_PYTHON) eco/clear.py,clear_place)
	@grep "^eco: .*\(on clknet\|stitched\|added\|clear sites\)" $(ECO_LOGS)/place.log $(ECO_LOGS)/clear_place.log

$(ECO_BUILD)/placed.spef: $(call stamp,$(ECO_BUILD)/placed.odb eco/extract.tcl $(SETTINGS))
	$(call eco_stage,ECO_DB=$(ECO_BUILD)/placed.odb ECO_SPEF=$@ $(OPENROAD) eco/extract.tcl,extract_placed)

$(ECO_BUILD)/hold.odb: $(ECO_BUILD)/placed.spef $(call stamp,$(ECO_BUILD)/placed.odb eco/hold.tcl eco/clear.py $(ECO_SETTINGS))
	$(call eco_stage,$(OPENROAD) eco/hold.tcl,hold)
	$(call eco_stage,ECO_IN=$@ ECO_OUT=$@ ECO_CELLS=$(ECO_BUILD)/added_cells.txt $(ECO_PYTHON) eco/clear.py,clear_hold)
	@grep "^eco: " $(ECO_LOGS)/hold.log $(ECO_LOGS)/clear_hold.log | grep -v "moved [0-9.]* um to"

$(ECO_BUILD)/filled.odb: $(call stamp,$(ECO_BUILD)/hold.odb eco/fill.tcl $(SETTINGS))
	$(call eco_stage,$(OPENROAD) eco/fill.tcl,fill)
	@grep "^eco: " $(ECO_LOGS)/fill.log

# changed nets routed with every other net held, then copied into the database
$(ECO_BUILD)/routes.json: $(call stamp,$(ECO_BUILD)/filled.odb eco/route.py eco/splice.py $(ECO_SETTINGS))
	$(call eco_stage,ROUTE_THREADS=$(ROUTE_THREADS) $(ECO_PYTHON) eco/route.py,route)
	@grep "^eco: " $(ECO_LOGS)/route.log

$(ECO_BUILD)/routed.odb: $(call stamp,$(ECO_BUILD)/routes.json $(ECO_BUILD)/filled.odb eco/splice.py)
	$(call eco_stage,$(ECO_PYTHON) eco/splice.py,splice)
	@grep "^eco: " $(ECO_LOGS)/splice.log

$(ECO_BUILD)/final.odb: $(call stamp,$(ECO_BUILD)/routed.odb eco/finish.tcl $(SETTINGS))
	$(call eco_stage,$(OPENROAD) eco/finish.tcl,finish)
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(call stamp,$(ECO_BUILD)/final.def flow/gds.py)
	BUILD=$(ECO_BUILD) $(PYTHON_EXE) flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 || (tail -20 $(ECO_LOGS)/gds.log; rm -f $@; false)
	@tail -1 $(ECO_LOGS)/gds.log

eco-layout: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v

# timing before and after, on the flow's own extraction, in every mode
define eco_report
$(ECO_BUILD)/reports/$(1)_%.txt: $(call stamp,$(2) $(ECO_BUILD)/final.odb eco/report.tcl $(ECO_SETTINGS))
	@mkdir -p $$(dir $$@)
	REPORT_DB=$(2) REPORT_OUT=$$@ ECO_CHANGED=$(ECO_BUILD)/changed_nets.txt MODE=$$* BUILD=$(ECO_BUILD) \
	  $(OPENROAD) eco/report.tcl > $(ECO_LOGS)/report_$(1)_$$*.log 2>&1 || (tail -20 $(ECO_LOGS)/report_$(1)_$$*.log; rm -f $$@; false)
	@cat $$@
endef
$(eval $(call eco_report,release,$(ECO_START)))
$(eval $(call eco_report,eco,$(ECO_BUILD)/final.odb))
eco-reports: $(foreach stage,release eco,$(foreach mode,$(MODES),$(ECO_BUILD)/reports/$(stage)_$(mode).txt))

# sign-off of the ECO layout, then the project's own checks on it
ECO_CHECK := CHECK_DB=$(ECO_BUILD)/final.odb CHECK_OUT=$(ECO_BUILD)/checks
ECO_NETSIM := NETSIM_NETLIST=$(ECO_BUILD)/final.v NETSIM_DB=$(ECO_BUILD)/final.odb NETSIM_BUILD=build/netsim_eco
eco-signoff: eco-layout eco-src
	@status=0; \
	signoff run signoff/atp_eco.toml -j $(SIGNOFF_THREADS) --out build/signoff/atp_eco || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

.PHONY: eco-checks eco-reset-4state
# Every part runs even when an earlier one fails, and the target fails if any of them did.
eco-checks:
	@status=0; \
	$(MAKE) -k eco-reports || status=1; \
	$(MAKE) eco-reset-4state || status=1; \
	$(MAKE) -k check-clock-tree check-clock-slew check-utilization check-slvt $(ECO_CHECK) || status=1; \
	$(MAKE) -k scan-shift rate-switch $(ECO_NETSIM) || status=1; \
	$(MAKE) check-views BUILD=$(ECO_BUILD) || status=1; \
	exit $$status

eco-reset-4state: $(ECO_SRC)/design.json
	python3 tests/reset_4state/run.py --design $(ECO_SRC)/design.json --build build/tb/reset_4state_eco
