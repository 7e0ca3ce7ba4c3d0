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
# Each check must refuse its bad input: a core tree with 93 ps of skew at the reduced rate, a clock-path
# slew over an SDC limit, a database that is no database or a layout at 60%, and 35% SLVT cells.
check-clock-tree-fails:
	@mkdir -p $(CHECK_OUT)
	@if $(PYTHON) flow/checks/clock_tree.py tests/cases/clock_tree_skew_over.rpt > $(CHECK_OUT)/clock_tree_fails.txt 2>&1; then \
	  cat $(CHECK_OUT)/clock_tree_fails.txt; echo "clock_tree.py passed a skew of 93 ps"; false; \
	else grep "MISS skew 93.0 ps" $(CHECK_OUT)/clock_tree_fails.txt && echo "clock_tree.py refused the 93 ps skew"; fi

check-clock-slew-fails:
	@mkdir -p $(CHECK_OUT)
	@if $(PYTHON) flow/checks/clock_slew.py tests/cases/clock_slew_over.rpt > $(CHECK_OUT)/clock_slew_fails.txt 2>&1; then \
	  cat $(CHECK_OUT)/clock_slew_fails.txt; echo "clock_slew.py passed a slew over its limit"; false; \
	else grep "MISS" $(CHECK_OUT)/clock_slew_fails.txt && echo "clock_slew.py refused the slew over its limit"; fi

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
