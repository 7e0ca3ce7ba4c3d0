# Clock trees, routing, fill, stream and sign-off, from the placed database

ROUTE_THREADS := 12
SIGNOFF_THREADS := 8
BACKEND_SETTINGS := $(SETTINGS) flow/backend.tcl
MODES := full reduced shift
OWN_CHECKS += reset-4state

.PHONY: cts global-route route eco eco-vt finish gds signoff backend-reports
cts: $(BUILD)/cts.odb
global-route: $(BUILD)/global_route.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
eco-vt: $(BUILD)/eco_vt.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# A stage that fails removes its database, so that make runs it again.
define backend_stage
	@mkdir -p $(LOGS)
	$(1) $(OPENROAD) $(2) > $(LOGS)/$(3).log 2>&1 || (tail -20 $(LOGS)/$(3).log; rm -f $@; false)
endef

# clock trees and repair at full rate, then the test clock and hold in shift mode
$(BUILD)/cts.odb: $(call stamp,$(BUILD)/placed.odb flow/cts.tcl flow/cts_shift.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS))
	$(call backend_stage,,flow/cts.tcl,cts)
	@grep "^cts: " $(LOGS)/cts.log
	$(call backend_stage,,flow/cts_shift.tcl,cts_shift)
	@grep "^cts: " $(LOGS)/cts_shift.log

# global route with repair and antennas at full rate, then hold repair in shift mode
$(BUILD)/global_route.odb: $(call stamp,$(BUILD)/cts.odb flow/route.tcl flow/route_shift.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS))
	$(call backend_stage,ROUTE_THREADS=$(ROUTE_THREADS),flow/route.tcl,route)
	@grep "^route: " $(LOGS)/route.log
	$(call backend_stage,ROUTE_THREADS=$(ROUTE_THREADS),flow/route_shift.tcl,route_shift)
	@grep "^route: " $(LOGS)/route_shift.log

# detailed route
$(BUILD)/routed.odb: $(call stamp,$(BUILD)/global_route.odb flow/detail_route.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS))
	$(call backend_stage,ROUTE_THREADS=$(ROUTE_THREADS),flow/detail_route.tcl,route_detail)
	@grep "^route: " $(LOGS)/route_detail.log

# ECO round on the routed database: hold repair in shift mode, then the ck_hif drivers sized and the
# full-mode repair, all on extracted parasitics, then the design routed again in a session of its own
$(BUILD)/eco.odb: $(call stamp,$(BUILD)/routed.odb flow/eco_shift.tcl flow/eco.tcl flow/eco_clock.tcl flow/eco_route.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS))
	@rm -f $@ $(BUILD)/eco_shift.odb $(BUILD)/eco_global.odb $(LOGS)/eco_route.log
	$(call backend_stage,ROUTE_THREADS=$(ROUTE_THREADS),flow/eco_shift.tcl,eco_shift)
	@grep "^eco: " $(LOGS)/eco_shift.log
	$(call backend_stage,ROUTE_THREADS=$(ROUTE_THREADS),flow/eco.tcl,eco)
	@grep "^eco: " $(LOGS)/eco.log
	@if [ ! -f $@ ]; then \
	  ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco_route.tcl > $(LOGS)/eco_route.log 2>&1 \
	    || { tail -20 $(LOGS)/eco_route.log; rm -f $@; exit 1; }; \
	  grep "^eco: " $(LOGS)/eco_route.log; \
	fi

# threshold-voltage swaps on the rerouted database, chosen mode by mode in up to two passes over the
# three modes (the second only after a change in the first), then applied
$(BUILD)/eco_vt.odb: $(call stamp,$(BUILD)/eco.odb flow/eco_vt.tcl flow/eco_vt_apply.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS))
	@rm -f $@ $(BUILD)/reports/eco_vt_swaps.txt $(LOGS)/eco_vt_*.log
	@mkdir -p $(LOGS)
	@for pass in 1 2; do \
	  for mode in $(MODES); do \
	    MODE=$$mode $(OPENROAD) flow/eco_vt.tcl > $(LOGS)/eco_vt_$${pass}_$$mode.log 2>&1 \
	      || { tail -20 $(LOGS)/eco_vt_$${pass}_$$mode.log; exit 1; }; \
	    grep "^vt: .*after\|^vt: .*violations" $(LOGS)/eco_vt_$${pass}_$$mode.log; \
	  done; \
	  unchanged=$$(cat $(LOGS)/eco_vt_$${pass}_*.log | grep -c "^vt: .*, 0 changed in this mode"); \
	  if [ "$$unchanged" -eq 3 ]; then break; fi; \
	done
	$(call backend_stage,,flow/eco_vt_apply.tcl,eco_vt_apply)
	@grep "^vt: " $(LOGS)/eco_vt_apply.log

# fillers, final database, netlist and DEF
$(BUILD)/final.odb: $(call stamp,$(BUILD)/eco_vt.odb flow/finish.tcl $(BACKEND_SETTINGS))
	$(call backend_stage,,flow/finish.tcl,finish)
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

$(BUILD)/final.gds: $(call stamp,$(BUILD)/final.def flow/gds.py)
	BUILD=$(BUILD) $(PYTHON_EXE) flow/gds.py > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; rm -f $@; false)
	@tail -1 $(LOGS)/gds.log

# timing and clock figures of the stages after the tree, in every mode
backend-reports: $(foreach stage,cts routed eco eco_vt,$(foreach mode,$(MODES),$(BUILD)/reports/$(stage)_$(mode).timing))
define timing_report
$(BUILD)/reports/$(1)_%.timing: $(call stamp,$(BUILD)/$(1).odb flow/timing_report.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS))
	@mkdir -p $$(dir $$@)
	STAGE=$(1) MODE=$$* $(OPENROAD) flow/timing_report.tcl > $(LOGS)/timing_$(1)_$$*.log 2>&1 || (tail -20 $(LOGS)/timing_$(1)_$$*.log; rm -f $$@; false)
	@grep "^report: \|^clock: " $$@
endef
$(foreach stage,cts routed eco eco_vt,$(eval $(call timing_report,$(stage))))

# the whole sign-off run on the final layout, then the project's own checks on it
# Every check runs even when an earlier one fails, and the target fails if any of them did. The rate
# switches with routed delays take about half an hour a corner on one core each, so both corners run
# beside the sign-off run and the other checks.
signoff: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/synth.v
	@status=0; \
	$(MAKE) -k -j 2 rate-switch-sdf > $(LOGS)/rate_switch_sdf.log 2>&1 & sdf_job=$$!; \
	signoff run signoff/atp.toml -j $(SIGNOFF_THREADS) --out build/signoff/atp || status=1; \
	$(MAKE) -k $(OWN_CHECKS) $(OWN_CHECKS_FAIL) || status=1; \
	wait $$sdf_job || status=1; \
	grep "^sdf: \|^rate: shortest\|^rate: PASS\|^rate: FAIL\|^netsim: \|rror" $(LOGS)/rate_switch_sdf.log; \
	exit $$status
