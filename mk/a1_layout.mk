# revision A1: the two metal-only changes on the routed A0 layout
A0_DIR := $(BUILD_DIR)
A1_DIR = build/$(DESIGN_TOP)_a1
A1_START = $(A1_DIR)/a0
# the patched RTL is one for every A1 layout, the check's included; it is
# spelled out, since a prerequisite is read before mk/a1_rtl.mk names it
A1_DESIGN = build/$(DESIGN_TOP)_a1/design.json
A1_SIGNOFF = signoff/$(DESIGN_TOP)_a1.toml
A1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1_DESIGN)"))["files"]))')
ECO_SCRIPTS = eco/a1_event_bypass.tcl eco/a1_underflow.tcl

A1_LAYOUT = $(A1_DIR)/6_final.odb $(A1_DIR)/final/final.def $(A1_DIR)/final/final.v $(A1_DIR)/final/final.gds
A0_LAYOUT = $(A0_DIR)/6_final.odb $(A0_DIR)/final/final.def $(A0_DIR)/final/final.v $(A0_DIR)/final/final.gds
A1_LAYOUT_INPUTS = $(A0_LAYOUT) $(A0_DIR)/synth/registers.tsv $(ECO_SCRIPTS) eco/a1_spares.tcl flow/6_final.tcl $(FLOW_COMMON) \
  $(SDC_FUNC) mk/a1_layout.mk tools/tools.mk

# A1 keeps its own copy of the A0 layout that it starts from, since the A0
# build is redone; sign-off's frozen check, the XOR and the hints of the
# equivalence check all read that copy
a1-layout: LOG_DIR = $(A1_DIR)/logs
a1-layout: STAMP_DIR = $(A1_DIR)/stamps

A1_LAYOUT_RECIPE = \
  rm -rf $(A1_START) $(A1_DIR)/5_event.odb $(A1_DIR)/5_eco.odb $(A1_DIR)/6_final.odb $(A1_DIR)/final $(A1_DIR)/reports $(A1_DIR)/spef \
    $(A1_DIR)/xor.log $(A1_DIR)/equiv && \
  mkdir -p $(A1_START) && \
  cp $(A0_LAYOUT) $(A1_START)/ && cp -r $(A0_DIR)/synth/stages $(A1_START)/stages && \
  cp $(A0_DIR)/synth/registers.tsv $(A1_START)/ && \
  export BUILD_DIR=$(A1_DIR) REGISTER_RECORD=$(A1_START)/registers.tsv ECO_IN=$(A1_START)/6_final.odb ECO_OUT=$(A1_DIR)/5_event.odb && \
  $(call layout_recipe,eco/a1_event_bypass.tcl) && \
  export ECO_IN=$(A1_DIR)/5_event.odb ECO_OUT=$(A1_DIR)/5_eco.odb && \
  $(call layout_recipe,eco/a1_underflow.tcl) && \
  $(call layout_recipe,flow/6_final.tcl) && \
  grep -h "^eco: .* \(changes\|routes\|leaves\|slack\)" $(LOG_DIR)/a1_*.log

a1-layout:
	@for file in $(A0_LAYOUT); do \
	  [ -f $$file ] || { echo "a1: $$file is missing, A0 has no routed layout"; exit 1; }; \
	done
	$(call stage,a1_layout,$(A1_LAYOUT),$(A1_LAYOUT_INPUTS),$(A1_LAYOUT_RECIPE))

# every layer outside Metal1 to TopMetal2 must match A0's
a1-xor: a1-layout
	klayout -b -r scripts/xor_gds.py -rd a0=$(A1_START)/final.gds -rd a1=$(A1_DIR)/final/final.gds \
	  -rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd threads=$(THREADS) > $(A1_DIR)/xor.log 2>&1; \
	status=$$?; cat $(A1_DIR)/xor.log; exit $$status

# the routed A1 netlist against the patched RTL, with scan held off as for A0
a1-equiv: EQUIV_DIR = $(shell realpath -m $(A1_DIR))/equiv
a1-equiv: EQUIV_NETLIST = $(A1_DIR)/final/final.v
a1-equiv: EQUIV_RTL_FILES = $(A1_RTL_FILES)
a1-equiv: EQUIV_HINTS = $(A1_START)/stages
a1-equiv: EQUIV_CONSTANTS = scan_en: 0
a1-equiv: EQUIV_REMOVED_PORTS = scan_out

a1-equiv: a1-layout $(A1_DESIGN)
	@$(EQUIV_RECIPE)

a1: a1-layout a1-xor a1-equiv

# the patched RTL synthesized as A0's is, which sign-off's own equivalence
# check takes for the reference of the A1 layout
a1-synth: SYNTH_DIR = $(A1_DIR)/synth
a1-synth: RTL_FILES = $(A1_RTL_FILES)
a1-synth: STAMP_DIR = $(A1_DIR)/stamps
a1-synth: $(A1_DESIGN)
	$(call stage,a1_synth,$(A1_DIR)/synth/synth.v,$(A1_DESIGN) $(A1_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_RECIPE))

# sign-off of A1, whole or its logic checks alone
a1-signoff: a1-layout a1-synth
	signoff run $(A1_SIGNOFF) -j $(THREADS) --out $(A1_DIR)/signoff

a1-signoff-logic: a1-layout a1-synth
	signoff run $(A1_SIGNOFF) -j $(THREADS) --only logic --out $(A1_DIR)/signoff_logic

.PHONY: a1 a1-layout a1-xor a1-equiv a1-synth a1-signoff a1-signoff-logic

# these rules are read ahead of the Makefile's own, whose first target stays
# the default
.DEFAULT_GOAL :=
