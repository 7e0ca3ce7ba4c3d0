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
