# Hand-off views of the final database: GDS, LEF, Liberty, netlist, SPEF and SDC

VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_GDS ?= $(BUILD)/final.gds
VIEWS_NETLIST ?= $(BUILD)/final.v
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_MODES := full reduced
VIEWS_CORNERS := ss ff
VIEWS_SESSION := flow/views_session.tcl $(SETTINGS) flow/backend.tcl

VIEWS_FILES := $(addprefix $(VIEWS)/,atp.gds atp.lef atp.v $(foreach mode,full reduced shift,$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),atp_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),atp_$(mode)_$(corner).lib)))

OWN_CHECKS += check-views
OWN_CHECKS_FAIL += check-views-fails
.PHONY: views check-views check-views-fails
views: $(VIEWS_FILES)

# The final database and its streams are hashed where they stand and never made from here, because their
# own rules lead back into the back end.
views_input = $(VIEWS_WORK)/inputs/$(notdir $(1)).sha
define views_input_rule
$(call views_input,$(1)): FORCE
	@mkdir -p $$(dir $$@)
	@test -f $(1) || { echo "views: $(1) is missing"; exit 1; }
	@sha256sum $(1) | cmp -s - $$@ 2>/dev/null || sha256sum $(1) > $$@
endef
$(foreach file,$(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_NETLIST),$(eval $(call views_input_rule,$(file))))

# A stage that fails removes its output, so that make runs it again.
define views_stage
	@mkdir -p $(VIEWS) $(VIEWS_WORK)/logs
	$(1) $(OPENROAD) $(2) > $(VIEWS_WORK)/logs/$(3).log 2>&1 || (tail -20 $(VIEWS_WORK)/logs/$(3).log; rm -f $@; false)
endef

# layout and netlist
$(VIEWS)/atp.gds: $(call views_input,$(VIEWS_GDS))
	@mkdir -p $(dir $@)
	cp $(VIEWS_GDS) $@
$(VIEWS)/atp.v: $(call views_input,$(VIEWS_NETLIST))
	@mkdir -p $(dir $@)
	cp $(VIEWS_NETLIST) $@

# abstract
$(VIEWS)/atp.lef: $(call views_input,$(VIEWS_DB)) $(call stamp,flow/views_lef.tcl flow/views_lef.py)
	$(call views_stage,VIEWS_DB=$(VIEWS_DB) VIEWS_WORK=$(VIEWS_WORK),flow/views_lef.tcl,lef)
	$(PYTHON) flow/views_lef.py $(VIEWS_WORK)/atp_cover.lef $(VIEWS_WORK)/atp_shapes.lef $@ || (rm -f $@; false)

# constraints as signed off, and the copies without the port driving cell for the timing views
$(VIEWS)/%.sdc: $(call stamp,flow/views_sdc.py $(CONSTRAINTS))
	@mkdir -p $(dir $@)
	$(PYTHON) flow/views_sdc.py $* $@
$(VIEWS_WORK)/%_no_driver.sdc: $(call stamp,flow/views_sdc.py $(CONSTRAINTS))
	@mkdir -p $(dir $@)
	$(PYTHON) flow/views_sdc.py --no-driving-cell $* $@

# parasitics
$(VIEWS)/atp_%.spef: $(call views_input,$(VIEWS_DB)) $(call stamp,flow/views_spef.tcl flow/settings.tcl)
	$(call views_stage,VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$@,flow/views_spef.tcl,spef_$*)

# timing views, and the layout's own timing at the ports that the check reads, one session a mode and corner
define views_timing
$(VIEWS)/atp_$(1)_$(2).lib: $(VIEWS)/atp_$(2).spef $(VIEWS_WORK)/$(1)_no_driver.sdc $(call views_input,$(VIEWS_DB)) \
    $(call stamp,flow/views_liberty.tcl $(VIEWS_SESSION) $(CONSTRAINTS))
	$$(call views_stage,MODE=$(1) CORNER=$(2) VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_WORK)/$(1)_no_driver.sdc \
	  VIEWS_SPEF=$(VIEWS)/atp_$(2).spef VIEWS_LIB=$$@,flow/views_liberty.tcl,liberty_$(1)_$(2))
$(VIEWS_WORK)/timing_$(1)_$(2).rpt: $(VIEWS)/atp_$(2).spef $(VIEWS_WORK)/$(1)_no_driver.sdc $(call views_input,$(VIEWS_DB)) \
    $(call stamp,flow/checks/views_timing.tcl $(VIEWS_SESSION) $(CONSTRAINTS))
	$$(call views_stage,MODE=$(1) CORNER=$(2) VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_WORK)/$(1)_no_driver.sdc \
	  VIEWS_SPEF=$(VIEWS)/atp_$(2).spef VIEWS_TIMING=$$@,flow/checks/views_timing.tcl,timing_$(1)_$(2))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_timing,$(mode),$(corner)))))
VIEWS_TIMING := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/timing_$(mode)_$(corner).rpt))

# the views as their user reads them
$(VIEWS_WORK)/gds.json: $(VIEWS)/atp.gds $(call stamp,flow/checks/views_gds.py)
	$(PYTHON_EXE) flow/checks/views_gds.py $< $@ || (rm -f $@; false)

check-views: $(VIEWS_FILES) $(VIEWS_WORK)/gds.json $(VIEWS_TIMING)
	@$(PYTHON) flow/checks/views.py $(VIEWS) $(VIEWS_WORK)/gds.json $(VIEWS_TIMING) > $(VIEWS_WORK)/check.txt; \
	  status=$$?; cat $(VIEWS_WORK)/check.txt; exit $$status

# failing cases
# The check must refuse a LEF with the pin dma_valid moved from M4 to M5, a Liberty view whose
# clock-to-output arc at dma_valid is 10 ps late, a views folder without one Liberty view, and a layout
# timing report cut short.
define views_case
	@rm -rf $(VIEWS_WORK)/$(1) && mkdir -p $(VIEWS_WORK)/$(1)
	@for file in $(VIEWS_FILES); do ln -s $$(realpath $$file) $(VIEWS_WORK)/$(1)/; done
endef
define views_refused
	@if $(PYTHON) flow/checks/views.py $(VIEWS_WORK)/$(1) $(VIEWS_WORK)/gds.json $(2) > $(VIEWS_WORK)/$(1).txt 2>&1; then \
	  cat $(VIEWS_WORK)/$(1).txt; echo "views.py passed $(3)"; false; \
	else grep -E "$(4)" $(VIEWS_WORK)/$(1).txt && echo "views.py refused $(3)"; fi
endef
CUT_TIMING := $(VIEWS_WORK)/cut_report/timing_full_ss.rpt $(filter-out %/timing_full_ss.rpt,$(VIEWS_TIMING))
check-views-fails: $(VIEWS_FILES) $(VIEWS_WORK)/gds.json $(VIEWS_TIMING)
	$(call views_case,wrong_layer)
	@rm $(VIEWS_WORK)/wrong_layer/atp.lef
	@sed '/^  PIN dma_valid$$/,/^  END dma_valid$$/s/LAYER M4 ;/LAYER M5 ;/' $(VIEWS)/atp.lef > $(VIEWS_WORK)/wrong_layer/atp.lef
	$(call views_refused,wrong_layer,$(VIEWS_TIMING),a pin on the wrong layer,FAIL lef: pin dma_valid on M5)
	$(call views_case,late_arc)
	@rm $(VIEWS_WORK)/late_arc/atp_full_ss.lib
	@perl -0pe 's/(pin\("dma_valid"\).*?cell_rise.*?values\(")([^"]*)/$$1 . join(",", map { $$_ + 10 } split(",", $$2))/se' \
	  $(VIEWS)/atp_full_ss.lib > $(VIEWS_WORK)/late_arc/atp_full_ss.lib
	$(call views_refused,late_arc,$(VIEWS_TIMING),a clock-to-output arc 10 ps late,FAIL timing: full +ss clock_to_output dma_valid +rise)
	$(call views_case,missing_view)
	@rm $(VIEWS_WORK)/missing_view/atp_reduced_ff.lib
	$(call views_refused,missing_view,$(VIEWS_TIMING),a missing Liberty view,atp_reduced_ff.lib is missing)
	$(call views_case,cut_report)
	@head -n -1 $(VIEWS_WORK)/timing_full_ss.rpt > $(VIEWS_WORK)/cut_report/timing_full_ss.rpt
	$(call views_refused,cut_report,$(CUT_TIMING),a layout timing report cut short,timing_full_ss.rpt is incomplete)
