# revision B0: A1's function laid out afresh in A0's outline and pins
#
# B0's sources are a copy of A1's patched sources (mk/a1_rtl.mk) with B0's own
# patches from b0/ applied on top, in name order, so that neither A0's nor
# A1's sources change. Every rule of the Makefile runs on B0 through the
# prefix b0-, in B0's build folder, with B0's sources and B0's layout
# settings (flow/b0/): make b0-final, b0-scan, b0-clock-tree, b0-views,
# b0-check-views, b0-pictures and so on.
B0_DIR = build/$(DESIGN_TOP)_b0
B0_SRC = $(B0_DIR)/src
B0_DESIGN_JSON = build/iowa_mqm_b0/design.json
B0_PATCHES = $(sort $(wildcard b0/*.patch))
# the core reset takes effect four clk edges after its pin falls
B0_BENCH_DEFINES = IOWA_CORE_RESET_EDGES=4
B0_SIGNOFF = signoff/$(DESIGN_TOP)_b0.toml
B0_FLOW = $(filter-out flow/b0/baseline.tcl,$(sort $(wildcard flow/b0/*)))
B0_RTL_FILES = $(shell [ -f $(B0_DESIGN_JSON) ] && python3 -c 'import json; print(" ".join(json.load(open("$(B0_DESIGN_JSON)"))["files"]))')

# the baseline: A1's sources laid out with A0's flow and settings unchanged,
# the run that every B0 gain is measured against
B0_BASE_DIR = build/$(DESIGN_TOP)_b0_base

$(B0_DESIGN_JSON): $(A1_DESIGN_JSON) $(B0_PATCHES) eco/a1_design.py mk/b0.mk
	rm -rf $(B0_SRC) $@ && mkdir -p $(B0_SRC)
	cp -r $(A1_SRC)/rtl $(A1_SRC)/tb $(A1_SRC)/doc $(B0_SRC)/
	for file in $(B0_PATCHES); do \
	  patch -d $(B0_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$file \
	    || { echo "b0: $$file does not apply to the A1 sources"; exit 1; }; \
	done
	python3 eco/a1_design.py design.json $(B0_SRC) $@ $(B0_BENCH_DEFINES)

b0-rtl: $(B0_DESIGN_JSON)

# the reference of B0's function: A1's sources with B0's reset change alone,
# without the clock gates of the other patches
B0_REF_DIR = $(B0_DIR)/reference
B0_REF_SRC = $(B0_REF_DIR)/src
B0_REF_PATCHES = b0/b0_core_reset_delay.patch
B0_REF_DESIGN_JSON = $(B0_REF_DIR)/design.json
B0_REF_RTL_FILES = $(shell [ -f $(B0_REF_DESIGN_JSON) ] && python3 -c 'import json; print(" ".join(json.load(open("$(B0_REF_DESIGN_JSON)"))["files"]))')

$(B0_REF_DESIGN_JSON): $(A1_DESIGN_JSON) $(B0_REF_PATCHES) eco/a1_design.py mk/b0.mk
	rm -rf $(B0_REF_SRC) $@ && mkdir -p $(B0_REF_SRC)
	cp -r $(A1_SRC)/rtl $(A1_SRC)/tb $(A1_SRC)/doc $(B0_REF_SRC)/
	for file in $(B0_REF_PATCHES); do \
	  patch -d $(B0_REF_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$file \
	    || { echo "b0: $$file does not apply to the A1 sources"; exit 1; }; \
	done
	python3 eco/a1_design.py design.json $(B0_REF_SRC) $@ $(B0_BENCH_DEFINES)

# any rule of the Makefile on B0; the A0 layout is built first where B0's
# frozen check needs its final DEF. REVISION_DIR is named too, because the
# calling make exports its own (A0's) to the views, pictures and DRC rules
b0-%: $(B0_DESIGN_JSON)
	$(MAKE) $* BUILD_DIR=$(B0_DIR) REVISION_DIR=$(B0_DIR) RTL_FILES='$(B0_RTL_FILES)' FLOW_OVERLAY=flow/b0/settings.tcl \
	  FLOW_EXTRA='$(B0_FLOW)' SIGNOFF_CONFIG=$(B0_SIGNOFF) PICTURE_REVISION=b0 BENCH_DEFINES='$(B0_BENCH_DEFINES)' \
	  XCHECK_DESIGN=$(B0_DESIGN_JSON) XCHECK_DIR=$(B0_DIR)/xcheck

# the baseline's rules, with A1's sources and only the overlay that frees
# the nets A0 kept for A1's metal-only changes
b0base-%: $(A1_DESIGN_JSON)
	$(MAKE) $* BUILD_DIR=$(B0_BASE_DIR) REVISION_DIR=$(B0_BASE_DIR) RTL_FILES='$(A1_RTL_FILES)' FLOW_OVERLAY=flow/b0/baseline.tcl \
	  FLOW_EXTRA=flow/b0/baseline.tcl PICTURE_REVISION=b0_base

# B0's synthesis against A1's patched RTL with B0's reset change, with B0's
# clock gates taken as the enables they stand for; the reference is that RTL
# as its synthesis reads it, with the registers named as that synthesis names
# them, because the RTL's plain reading names the bits of unpacked arrays
# otherwise; scan_en is held
# low, since a gated register without its enable mux loads whenever the
# gate's test enable is high
b0-equiv-a1: EQUIV_DIR = $(shell realpath -m $(B0_DIR))/equiv_a1
b0-equiv-a1: EQUIV_NETLIST = $(B0_DIR)/synth/synth.v
b0-equiv-a1: EQUIV_RTL_FILES = $(B0_REF_RTL_FILES)
b0-equiv-a1: EQUIV_CONSTANTS = scan_en: 0

b0-equiv-a1: $(B0_DESIGN_JSON) $(B0_REF_DESIGN_JSON)
	$(MAKE) b0-synth
	@$(EQUIV_WORDS_RECIPE)

# continuous integration of B0 as of A0: the same stage gates, early run,
# floorplan, scan, clock-tree and spare checks and the equivalence of the last
# netlist, on B0's flow in a folder of its own, with B0's bench, mutants and
# coverage, and B0's synthesis proved against A1's patched RTL
B0_CHECK_DIR = $(B0_DIR)/check

check-b0: $(B0_DESIGN_JSON)
	$(MAKE) -k BUILD_DIR=$(B0_CHECK_DIR) RTL_FILES='$(B0_RTL_FILES)' FLOW_OVERLAY=flow/b0/settings.tcl \
	  FLOW_EXTRA='$(B0_FLOW)' SIGNOFF_CONFIG=$(B0_SIGNOFF) SIGNOFF_OUT=$(B0_CHECK_DIR)/signoff \
	  check-bench check-gate-place check-early check-floorplan check-route check-gate-route \
	  check-equiv-words check-scan check-clock-tree check-spares
	$(MAKE) b0-sim SIM_ARGS='+test=reset_port +a1'
	$(MAKE) b0-equiv-a1

# sign-off of B0, whole or some groups
b0-signoff-only:
	signoff run $(B0_SIGNOFF) -j $(THREADS) $(if $(ONLY),--only $(ONLY)) --out $(B0_DIR)/signoff_$(or $(subst $(comma),_,$(ONLY)),all)

.PHONY: b0-rtl b0-equiv-a1 b0-signoff-only check-b0

# these rules are read ahead of the Makefile's own, whose first target stays
# the default
.DEFAULT_GOAL :=
