# Bometa-ATP implementation flow
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export BUILD := build/atp
PYTHON ?= python3
THREADS := 4
YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
LOGS := $(BUILD)/logs

# The RTL list is the testbench's design.json; before it exists, every file in rtl/.
export RTL_FILES := $(shell if [ -f design.json ]; then $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)

# Stages rerun when the content of an input changes, not its date: each input is represented by a
# stamp that holds its hash and is rewritten only when the hash differs.
STAMPS := $(BUILD)/stamps
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))
FORCE:
.PHONY: FORCE

SETTINGS := flow/settings.tcl flow/session.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

.PHONY: all synth floorplan taps pdn scan spares place-global stitch place cts-trial
all: place cts-trial check-floorplan

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc_delay.script flow/settings.tcl)
	@mkdir -p $(LOGS)
	$(YOSYS) -l $(LOGS)/synth.log -c flow/synth.tcl
	@grep -A2 "cells$$" $(BUILD)/synth_stat.txt | head -1

# floorplan: outline, macros, pins
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(call stamp,$(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS))
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; false)

taps: $(BUILD)/taps.odb
$(BUILD)/taps.odb: $(call stamp,$(BUILD)/floorplan.odb flow/taps.tcl $(SETTINGS))
	$(OPENROAD) flow/taps.tcl > $(LOGS)/taps.log 2>&1 || (tail -20 $(LOGS)/taps.log; false)

pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.odb: $(call stamp,$(BUILD)/taps.odb flow/pdn.tcl $(SETTINGS))
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || (tail -20 $(LOGS)/pdn.log; false)

# scan flops
scan: $(BUILD)/scan.odb
$(BUILD)/scan.odb: $(call stamp,$(BUILD)/pdn.odb flow/scan.tcl $(SETTINGS))
	$(OPENROAD) flow/scan.tcl > $(LOGS)/scan.log 2>&1 || (tail -20 $(LOGS)/scan.log; false)
	@grep "^scan: [0-9]" $(LOGS)/scan.log

# spare-cell clusters, fixed before placement, and their list for the floorplan check
spares: $(BUILD)/spares.odb
$(BUILD)/spares.odb: $(call stamp,$(BUILD)/scan.odb flow/spares.tcl flow/checks/spare_reach_cells.txt $(SETTINGS))
	$(OPENROAD) flow/spares.tcl > $(LOGS)/spares.log 2>&1 || (tail -20 $(LOGS)/spares.log; rm -f $@; false)
	@grep "^spares: [0-9e]" $(LOGS)/spares.log
$(BUILD)/spares.json: $(BUILD)/spares.odb

# placement
place-global: $(BUILD)/place_global.odb
$(BUILD)/place_global.odb: $(call stamp,$(BUILD)/spares.odb flow/place_global.tcl $(SETTINGS) $(CONSTRAINTS))
	$(OPENROAD) flow/place_global.tcl > $(LOGS)/place_global.log 2>&1 || (tail -20 $(LOGS)/place_global.log; false)

stitch: $(BUILD)/stitch.odb
$(BUILD)/stitch.odb: $(call stamp,$(BUILD)/place_global.odb flow/stitch.tcl $(SETTINGS))
	$(OPENROAD) flow/stitch.tcl > $(LOGS)/stitch.log 2>&1 || (tail -20 $(LOGS)/stitch.log; false)
	@grep "^stitch: " $(LOGS)/stitch.log

place: $(BUILD)/placed.odb $(BUILD)/reports/placed_full.log $(BUILD)/reports/placed_reduced.log
$(BUILD)/placed.odb: $(call stamp,$(BUILD)/stitch.odb flow/place_detail.tcl $(SETTINGS) $(CONSTRAINTS))
	$(OPENROAD) flow/place_detail.tcl > $(LOGS)/place_detail.log 2>&1 || (tail -20 $(LOGS)/place_detail.log; false)

# timing, size and utilization of a stage in a mode
$(BUILD)/reports/placed_%.log: $(call stamp,$(BUILD)/placed.odb flow/report.tcl $(SETTINGS) $(CONSTRAINTS))
	@mkdir -p $(dir $@)
	STAGE=placed MODE=$* $(OPENROAD) flow/report.tcl > $@ 2>&1 || (tail -20 $@; false)
	@grep "^report: " $@

# trial clock tree on the placed design, with insertion delay and skew at both rates
cts-trial: $(BUILD)/reports/cts_trial_full.clock $(BUILD)/reports/cts_trial_reduced.clock
$(BUILD)/cts_trial.odb: $(call stamp,$(BUILD)/placed.odb flow/cts_trial.tcl $(SETTINGS) $(CONSTRAINTS))
	$(OPENROAD) flow/cts_trial.tcl > $(LOGS)/cts_trial.log 2>&1 || (tail -20 $(LOGS)/cts_trial.log; false)
$(BUILD)/reports/cts_trial_%.clock: $(call stamp,$(BUILD)/cts_trial.odb flow/clock_report.tcl $(SETTINGS) $(CONSTRAINTS))
	@mkdir -p $(dir $@)
	STAGE=cts_trial MODE=$* $(OPENROAD) flow/clock_report.tcl > $(LOGS)/clock_report_$*.log 2>&1 || (tail -20 $(LOGS)/clock_report_$*.log; false)
	@cat $@

# floorplan and scan targets held against a placed database (CHECK_STAGE=place_global before stitching)
.PHONY: check-floorplan check-floorplan-fails
CHECK_STAGE ?= placed
$(BUILD)/floorplan_$(CHECK_STAGE).json: $(call stamp,$(BUILD)/$(CHECK_STAGE).odb flow/report_floorplan.tcl $(SETTINGS))
	STAGE=$(CHECK_STAGE) $(OPENROAD) flow/report_floorplan.tcl > $(LOGS)/report_floorplan.log 2>&1 || (tail -20 $(LOGS)/report_floorplan.log; false)
check-floorplan: $(BUILD)/floorplan_$(CHECK_STAGE).json
	$(PYTHON) scripts/check_floorplan.py $< $(BUILD)/spares.json

# The check must refuse a report with one macro mirrored the wrong way, one with a spare flop on a scan
# chain, and one with a spare missing and another moved by a site.
check-floorplan-fails:
	@mkdir -p $(LOGS)
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_mirrored_macro.json > $(LOGS)/check_floorplan_fails.log 2>&1; then \
	  echo "check_floorplan.py passed a mirrored macro"; false; \
	else grep -q "orientation" $(LOGS)/check_floorplan_fails.log && echo "check_floorplan.py refused the mirrored macro"; fi
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_spare_on_chain.json tests/cases/floorplan_spares.json \
	    > $(LOGS)/check_floorplan_spare_chain.log 2>&1; then \
	  echo "check_floorplan.py passed a spare flop on a chain"; false; \
	else grep "holds 1 spare" $(LOGS)/check_floorplan_spare_chain.log && echo "check_floorplan.py refused the spare flop on a chain"; fi
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_spare_missing.json tests/cases/floorplan_spares.json \
	    > $(LOGS)/check_floorplan_spare_missing.log 2>&1; then \
	  echo "check_floorplan.py passed a missing and a moved spare"; false; \
	else grep "missing" $(LOGS)/check_floorplan_spare_missing.log && grep "moved" $(LOGS)/check_floorplan_spare_missing.log \
	  && echo "check_floorplan.py refused the missing and the moved spare"; fi

# sign-off's early checks on the placed database
.PHONY: early
early: $(BUILD)/placed.odb
	signoff run signoff/atp.toml --early $(BUILD)/placed.odb

# layout picture for the run record
runs/placed.png: $(BUILD)/placed.odb flow/snapshot.py
	$${PYTHON_EXE:-$(PYTHON)} flow/snapshot.py $(BUILD)/placed.def $@
runs/routed.png: $(BUILD)/final.def flow/snapshot.py
	$${PYTHON_EXE:-$(PYTHON)} flow/snapshot.py $(BUILD)/final.def $@

-include mk/*.mk
