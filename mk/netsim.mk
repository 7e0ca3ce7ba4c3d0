# Gate-level simulations of the netlist: scan shift through every chain, and rate switches

NETSIM_NETLIST ?= $(BUILD)/final.v
NETSIM_SEED ?= 1
NETSIM := $(PYTHON) tests/netsim/run.py --netlist $(NETSIM_NETLIST) --build build/netsim --seed $(NETSIM_SEED)

OWN_CHECKS += scan-shift rate-switch
OWN_CHECKS_FAIL += scan-shift-fails rate-switch-fails

# The netlist is not a prerequisite, so that these targets never start the back end; a missing
# netlist fails the check.
.PHONY: scan-shift scan-shift-fails rate-switch rate-switch-fails

scan-shift:
	$(NETSIM) scan

rate-switch:
	$(NETSIM) rate

# The same checks on a copy with a fault put in must fail for that fault.
scan-shift-fails:
	$(NETSIM) scan --broken scan-enable --expect-fail

rate-switch-fails:
	$(NETSIM) rate --broken switch-gates --switches 1 --expect-fail
