# The project's test command: what CI runs on every landing
.PHONY: ci ci-function ci-flow ci-early ci-spares

CI_CHECKS ?= lock,design,bench,coverage,mutants

# The checks run four at a time, so that the bench, coverage and mutants overlap synthesis and placement:
# one after another they took 24 minutes.
.PHONY: ci-checks
ci:
	$(MAKE) -j 4 --output-sync=target ci-checks
	@echo "ci: all checks passed"

ci-checks: ci-function model-test reset-4state rate-switch-rtl rate-switch-rtl-fails prove-fill-flush prove-head-page \
    prove-fill-flush-fails prove-head-page-fails ci-flow ci-early check-floorplan-fails ci-spares check-spare-reach-fails

# bench, coverage and mutants through sign-off
ci-function:
	signoff run signoff/atp.toml --only $(CI_CHECKS) -j 8 --out build/signoff-ci

# synthesis to the stitched global placement, then the hand-off rules in every mode
ci-flow: $(BUILD)/stitch.odb
	@for mode in full reduced shift; do \
	  MODE=$$mode CI_DB=stitch.odb $(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_checks_$$mode.log 2>&1 \
	    || { grep "^ci:" $(LOGS)/ci_checks_$$mode.log; exit 1; }; \
	  grep "^ci:" $(LOGS)/ci_checks_$$mode.log; \
	done
	$(MAKE) check-floorplan CHECK_STAGE=stitch

# spare reach on the stitched placement
ci-spares: $(BUILD)/stitch.odb
	$(MAKE) check-spare-reach REACH_STAGES=stitch

# constraints and taps of every mode and corner on the stitched placement
ci-early: $(BUILD)/stitch.odb
	signoff run signoff/atp.toml --early $(BUILD)/stitch.odb --out build/signoff-early
