# revision A1: a copy of rtl/, tb/ and doc/ with the two change patches applied
# in order, and the design JSON that names the patched files
A1_RTL_DIR = build/$(DESIGN_TOP)_a1
A1_SRC = $(A1_RTL_DIR)/src
A1_DESIGN_JSON = build/iowa_mqm_a1/design.json
A1_PATCHES = eco/a1_event_bypass.patch eco/a1_underflow.patch
A1_SOURCES = design.json $(sort $(wildcard rtl/* tb/* doc/*))

# a patch must apply without fuzz, so that a change of A0 under its context
# stops the build instead of landing in the wrong place
$(A1_DESIGN_JSON): $(A1_PATCHES) $(A1_SOURCES) eco/a1_design.py mk/a1_rtl.mk
	rm -rf $(A1_SRC) $@ && mkdir -p $(A1_SRC)
	cp -r rtl tb doc $(A1_SRC)/
	for file in $(A1_PATCHES); do \
	  patch -d $(A1_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$file \
	    || { echo "a1: $$file does not apply to the A0 sources"; exit 1; }; \
	done
	python3 eco/a1_design.py design.json $(A1_SRC) $@

a1-rtl: $(A1_DESIGN_JSON)

# one testbench run on the patched sources, judged by the A1 rules
A1_SIM_ARGS ?= +test=hazards

sim-a1: SIM_DIR = $(CURDIR)/$(A1_RTL_DIR)/sim
sim-a1: SIM_ARGS = $(A1_SIM_ARGS) +a1
sim-a1: $(A1_DESIGN_JSON)
	cd $(A1_SRC) && $(SIM_RECIPE)

# every run of the A1 design JSON, as sign-off's bench check runs them
bench-a1: $(A1_DESIGN_JSON)
	signoff run signoff/$(DESIGN_TOP)_a1.toml -j $(THREADS) --only lock,design,bench --out $(A1_RTL_DIR)/bench

.PHONY: a1-rtl sim-a1 bench-a1

# these rules are read ahead of the Makefile's own, whose first target stays
# the default
.DEFAULT_GOAL :=
