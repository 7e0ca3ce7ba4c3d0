# Own physical checks on the final layout: clock trees, clock-path slew, utilization, SLVT share

CHECK_DB ?= $(BUILD)/final.odb
CHECK_OUT ?= $(BUILD)/checks
CHECK_MODES := full reduced shift
CLOCK_REPORTS := $(foreach mode,$(CHECK_MODES),$(CHECK_OUT)/clock_$(mode).rpt)

OWN_CHECKS += check-clock-tree check-clock-slew check-utilization check-slvt
OWN_CHECKS_FAIL += check-clock-tree-fails check-clock-slew-fails check-utilization-fails check-slvt-fails
.PHONY: check-clock-tree check-clock-slew check-utilization check-slvt
.PHONY: check-clock-tree-fails check-clock-slew-fails check-utilization-fails check-slvt-fails

# A judge's verdict is kept beside its reports and printed.
define judge
	@$(PYTHON) flow/checks/$(1) $(2) > $(CHECK_OUT)/$(3).txt; status=$$?; cat $(CHECK_OUT)/$(3).txt; exit $$status
endef

# clock arrivals and slews, one session a mode with every corner
$(CHECK_OUT)/clock_%.rpt: $(call stamp,$(CHECK_DB) flow/checks/clock_tree.tcl flow/backend.tcl $(SETTINGS) $(CONSTRAINTS))
	@mkdir -p $(CHECK_OUT)
	CHECK_DB=$(CHECK_DB) CHECK_OUT=$(CHECK_OUT) MODE=$* $(OPENROAD) flow/checks/clock_tree.tcl > $(CHECK_OUT)/clock_$*.log 2>&1 \
	  || (tail -20 $(CHECK_OUT)/clock_$*.log; rm -f $@; false)

check-clock-tree: $(CLOCK_REPORTS)
	$(call judge,clock_tree.py,$^,clock_tree)

check-clock-slew: $(CLOCK_REPORTS)
	$(call judge,clock_slew.py,$^,clock_slew)

# areas and flavours of the cells
$(CHECK_OUT)/cell_area.rpt: $(call stamp,$(CHECK_DB) flow/checks/cell_area.tcl)
	@mkdir -p $(CHECK_OUT)
	CHECK_DB=$(CHECK_DB) CHECK_OUT=$(CHECK_OUT) $(OPENROAD) flow/checks/cell_area.tcl > $(CHECK_OUT)/cell_area.log 2>&1 \
	  || (tail -5 $(CHECK_OUT)/cell_area.log; rm -f $@; false)

check-utilization: $(CHECK_OUT)/cell_area.rpt
	$(call judge,utilization.py,$<,utilization)

check-slvt: $(CHECK_OUT)/cell_area.rpt
	$(call judge,slvt.py,$<,slvt)

# failing cases
# Each check must refuse its bad input: core trees whose sinks spread over 80 ps, a clock-path slew over
# its limits, a database that is no database or a layout at 60%, and 35% SLVT cells.
# The skew case is refused for two lines at SS: at full rate the earliest macro clock pin is 83.5 ps
# before the latest flop while the flops spread 40.4 ps, and at the reduced rate the flops alone spread
# 93.0 ps. It passes once both are within the limit, and from there it must still refuse a core tree
# without its macro pins, a skew over the flops alone, a line that it can't read and a missing tree.
TREE_CASES := $(CHECK_OUT)/clock_tree_cases
define tree_refuses
	@if $(PYTHON) flow/checks/clock_tree.py $(1) > $(2) 2>&1; then \
	  cat $(2); echo "clock_tree.py passed $(4)"; false; \
	else grep -F "$(3)" $(2) && echo "clock_tree.py refused $(4)"; fi
endef

check-clock-tree-fails:
	@mkdir -p $(TREE_CASES)
	$(call tree_refuses,tests/cases/clock_tree_skew_over.rpt,$(TREE_CASES)/over.txt,macro pins (244.0 to 296.0 ps): MISS skew 83.5 ps,the macro pins 83.5 ps before the latest flop)
	@grep -F "(249.0 to 342.0 ps, 93.0 ps)" $(TREE_CASES)/over.txt | grep -F "MISS skew 93.0 ps" \
	  && echo "clock_tree.py refused the flops' own spread of 93.0 ps"
	@sed -e '/^clock: full slow core /s/from 244.0 to 296.0 insertion 327.5 skew 83.5/from 264.0 to 296.0 insertion 327.5 skew 63.5/' \
	  -e '/^clock: reduced slow core /s/from 249.0 to 342.0 \(.*\) skew 93.0/from 272.0 to 342.0 \1 skew 72.0/' \
	  tests/cases/clock_tree_skew_over.rpt > $(TREE_CASES)/within.rpt
	@$(PYTHON) flow/checks/clock_tree.py $(TREE_CASES)/within.rpt > $(TREE_CASES)/within.txt 2>&1 \
	  || { cat $(TREE_CASES)/within.txt; echo "clock_tree.py refused a case within its limits"; false; }
	@echo "clock_tree.py passed the same case with the macro pins from 264.0 ps and the flops from 272.0 ps"
	@sed '/^clock: full slow core /s/macros 11 from 264.0 to 296.0/macros 0/' $(TREE_CASES)/within.rpt > $(TREE_CASES)/no_macros.rpt
	$(call tree_refuses,$(TREE_CASES)/no_macros.rpt,$(TREE_CASES)/no_macros.txt,full slow core ck_core: no macro clock pins measured,a core tree without its macro pins)
	@sed '/^clock: full slow core /s/skew 63.5/skew 40.4/' $(TREE_CASES)/within.rpt > $(TREE_CASES)/flops_only.rpt
	$(call tree_refuses,$(TREE_CASES)/flops_only.rpt,$(TREE_CASES)/flops_only.txt,skew 40.4 ps disagree with the sinks' 264.0 to 327.5 ps,a skew over the flops alone)
	@sed '/^clock: reduced slow core /s/skew 72.0/skew 72,0/' $(TREE_CASES)/within.rpt > $(TREE_CASES)/unparsed.rpt
	$(call tree_refuses,$(TREE_CASES)/unparsed.rpt,$(TREE_CASES)/unparsed.txt,unparsed line,a line that it can't read)
	@sed '/^clock: shift typical hif /d' $(TREE_CASES)/within.rpt > $(TREE_CASES)/missing.rpt
	$(call tree_refuses,$(TREE_CASES)/missing.rpt,$(TREE_CASES)/missing.txt,shift typical hif: no sinks measured,a missing tree)

# The slew case is refused for one inner pin, the ck_hif test mux's output at 57.3 ps (TT), and passes
# once that pin is at 52.3 ps. From there it must still refuse an SDC clock limit of 60 ps in shift mode
# (74.2 ps at SS), a line that it can't read and a missing corner.
SLEW_CASES := $(CHECK_OUT)/clock_slew_cases
define slew_refuses
	@if $(PYTHON) flow/checks/clock_slew.py $(1) > $(2) 2>&1; then \
	  cat $(2); echo "clock_slew.py passed $(4)"; false; \
	else grep -F "$(3)" $(2) && echo "clock_slew.py refused $(4)"; fi
endef

check-clock-slew-fails:
	@mkdir -p $(SLEW_CASES)
	$(call slew_refuses,tests/cases/clock_slew_over.rpt,$(CHECK_OUT)/clock_slew_fails.txt,57.3 ps at u_hif_mux/u_clock_or/Y (inner),57.3 ps at TT on the test mux output)
	@sed 's/57\.3/52.3/' tests/cases/clock_slew_over.rpt > $(SLEW_CASES)/within.rpt
	@$(PYTHON) flow/checks/clock_slew.py $(SLEW_CASES)/within.rpt > $(SLEW_CASES)/within.txt 2>&1 \
	  || { cat $(SLEW_CASES)/within.txt; echo "clock_slew.py refused a case within its limit"; false; }
	@echo "clock_slew.py passed the same case with the test mux output at 52.3 ps"
	@sed '/^slew: shift .* ck_tst /s/sdc none$$/sdc 60.0/' $(SLEW_CASES)/within.rpt > $(SLEW_CASES)/sdc.rpt
	$(call slew_refuses,$(SLEW_CASES)/sdc.rpt,$(SLEW_CASES)/sdc.txt,limit 60.0 ps (SDC): MISS,74.2 ps at SS against an SDC limit of 60 ps)
	@sed 's/typical 26\.1 at ck_hif$$/typical 26,1 at ck_hif/' $(SLEW_CASES)/within.rpt > $(SLEW_CASES)/unparsed.rpt
	$(call slew_refuses,$(SLEW_CASES)/unparsed.rpt,$(SLEW_CASES)/unparsed.txt,unparsed line,a line that it can't read)
	@sed '/^slew: shift typical cfg /d' $(SLEW_CASES)/within.rpt > $(SLEW_CASES)/missing.rpt
	$(call slew_refuses,$(SLEW_CASES)/missing.rpt,$(SLEW_CASES)/missing.txt,shift typical cfg ck_tst: not measured,a missing corner)

check-utilization-fails:
	@mkdir -p $(CHECK_OUT)/unreadable
	@echo "no database" > $(CHECK_OUT)/unreadable/final.odb
	@if $(MAKE) --no-print-directory check-utilization CHECK_DB=$(CHECK_OUT)/unreadable/final.odb CHECK_OUT=$(CHECK_OUT)/unreadable \
	    > $(CHECK_OUT)/utilization_fails.txt 2>&1; then \
	  cat $(CHECK_OUT)/utilization_fails.txt; echo "check-utilization passed an unreadable database"; false; \
	else grep "not an OpenDB Database" $(CHECK_OUT)/unreadable/cell_area.log && echo "check-utilization refused an unreadable database"; fi
	@if $(PYTHON) flow/checks/utilization.py tests/cases/cell_area_utilization_over.rpt > $(CHECK_OUT)/utilization_over.txt 2>&1; then \
	  cat $(CHECK_OUT)/utilization_over.txt; echo "utilization.py passed 60% of the core"; false; \
	else grep "FAIL" $(CHECK_OUT)/utilization_over.txt && echo "utilization.py refused 60% of the core"; fi

check-slvt-fails:
	@mkdir -p $(CHECK_OUT)
	@if $(PYTHON) flow/checks/slvt.py tests/cases/cell_area_slvt_over.rpt > $(CHECK_OUT)/slvt_fails.txt 2>&1; then \
	  cat $(CHECK_OUT)/slvt_fails.txt; echo "slvt.py passed 35% SLVT cells"; false; \
	else grep "FAIL" $(CHECK_OUT)/slvt_fails.txt && echo "slvt.py refused 35% SLVT cells"; fi
