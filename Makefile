SHELL = /bin/bash

THREADS ?= 8

# design
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
SIGNOFF_CONFIG = signoff/$(DESIGN_TOP).toml

# kit
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
TYPICAL_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
FAST_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS = $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)

# constraints
SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/shift.sdc

# build folders
BUILD_DIR = build/$(DESIGN_TOP)
SYNTH_DIR = $(BUILD_DIR)/synth
LOG_DIR = $(BUILD_DIR)/logs
REPORT_DIR = $(BUILD_DIR)/reports
STAMP_DIR = $(BUILD_DIR)/stamps
SIM_DIR = $(BUILD_DIR)/sim

include tools/tools.mk

# rules of the hand-off views and of revision A1
include $(sort $(wildcard mk/*.mk))

# what every stage script reads from its environment
export DESIGN_TOP BUILD_DIR SYNTH_DIR LOG_DIR REPORT_DIR THREADS
export FLOW_HOME PDK_ROOT PLATFORM_DIR SRAM_DIR MACROS
export TECH_LEF CELL_LEFS SLOW_LIBERTY TYPICAL_LIBERTY FAST_LIBERTY
export SDC_FUNC SDC_SHIFT RTL_FILES

# synthesis and layout time the test pins free, so that shift paths get hold
# repair too; sign-off holds them by mode
FLOW_ENV = TEST_PINS_FREE=1

# stage records
# a stage reruns when the content of its inputs changes, never on file dates
STAGE_SETTINGS = threads=$(THREADS) platform=$(PLATFORM_DIR) sram=$(SRAM_DIR) tools=$(TOOL_VERSIONS)
FLOW_COMMON = $(sort $(shell find flow -type f ! -path 'flow/[0-9]_*.tcl' ! -path 'flow/b0/*' 2>/dev/null))
# a revision's own layout settings (B0's in flow/b0/), read after A0's
FLOW_OVERLAY ?=
FLOW_EXTRA ?=
export FLOW_OVERLAY

define stage
	@mkdir -p $(STAMP_DIR)
	@STAGE_SETTINGS='$(STAGE_SETTINGS)' scripts/stage_needed.sh check $(STAMP_DIR)/$(1) $(2) -- $(3) > $(STAMP_DIR)/$(1).state
	@if [ "$$(cat $(STAMP_DIR)/$(1).state)" = needed ]; then \
	  set -e; echo "== $(1)"; start=$$SECONDS; \
	  $(4); \
	  STAGE_SETTINGS='$(STAGE_SETTINGS)' scripts/stage_needed.sh record $(STAMP_DIR)/$(1) $(2) -- $(3); \
	  echo "== $(1) done in $$((SECONDS - start)) s"; \
	else \
	  echo "== $(1): inputs unchanged"; \
	fi
endef

layout_inputs = flow/$(1).tcl $(FLOW_COMMON) $(FLOW_EXTRA) $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk $(2)

.PHONY: all synth floorplan place cts route eco final views equiv sim sim-netlist model xcheck scan clock-tree spares a1-reserve check signoff release clean \
  check-clock-tree check-spares check-bench check-place check-gate-place check-early check-floorplan check-route check-gate-route check-equiv check-equiv-words check-a1

all: final

# stages
synth:
	$(call stage,1_synth,$(SYNTH_DIR)/synth.v,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_RECIPE))

floorplan: synth
	$(call stage,2_floorplan,$(BUILD_DIR)/2_floorplan.odb,$(call layout_inputs,2_floorplan,$(SYNTH_DIR)/synth.v),$(call layout_recipe,flow/2_floorplan.tcl))

place: floorplan
	$(call stage,3_place,$(BUILD_DIR)/3_place.odb,$(call layout_inputs,3_place,$(BUILD_DIR)/2_floorplan.odb),$(call layout_recipe,flow/3_place.tcl))

cts: place
	$(call stage,4_cts,$(BUILD_DIR)/4_cts.odb,$(call layout_inputs,4_cts,$(BUILD_DIR)/3_place.odb),$(call layout_recipe,flow/4_cts.tcl))

route: cts
	$(call stage,5_route,$(BUILD_DIR)/5_route.odb,$(call layout_inputs,5_route,$(BUILD_DIR)/4_cts.odb),$(call layout_recipe,flow/5_route.tcl))

eco: route
	$(call stage,5_eco,$(BUILD_DIR)/5_eco.odb,$(call layout_inputs,5_eco,$(BUILD_DIR)/5_route.odb),$(call layout_recipe,flow/5_eco.tcl))

FINAL_OUTPUTS = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/final/final.def $(BUILD_DIR)/final/final.v $(BUILD_DIR)/final/final.gds

final: eco
	$(call stage,6_final,$(FINAL_OUTPUTS),$(call layout_inputs,6_final,$(BUILD_DIR)/5_eco.odb),$(call layout_recipe,flow/6_final.tcl))

# a stage's database as DEF and netlist
export-%: EXPORT_STAGE = $*
export-%:
	$(call stage,$*_export,$(BUILD_DIR)/$*.def $(BUILD_DIR)/$*.v,$(BUILD_DIR)/$*.odb tools/tools.mk,$(export_recipe))

# equivalence of the last netlist with the RTL
EQUIV_NETLIST ?= $(SYNTH_DIR)/synth.v
EQUIV_CONSTANTS ?=
EQUIV_REMOVED_PORTS ?=

equiv: synth
	@$(EQUIV_RECIPE)

# the same against another synthesis of the sources, in words, with clock
# gates taken as enables, for a layout whose RTL gates registers of its own
equiv-words: synth
	@$(EQUIV_WORDS_RECIPE)

# testbench on the RTL
SIM_ARGS ?= +test=workload

sim:
	$(SIM_RECIPE)

# the same on a netlist of the layout, two-state from random values, because
# the flops at the scan chain ends have no reset and keep scan_out unknown in
# a four-state run
SIM_NETLIST ?= $(BUILD_DIR)/final/final.v

sim-netlist: SIM_SOURCES = $(SIM_NETLIST)
sim-netlist: SIM_START = $(SIM_RANDOM_START)
sim-netlist: SIM_DIR = $(BUILD_DIR)/sim_netlist
sim-netlist:
	$(SIM_RECIPE)

model:
	$(MAKE) -C model

# no control output unknown after reset, four-state
XCHECK_DESIGN ?= design.json
XCHECK_DIR ?= build/tb/xcheck

xcheck:
	DESIGN_JSON=$(XCHECK_DESIGN) XCHECK_DIR=$(XCHECK_DIR) tests/xcheck/run.sh

# every scan chain of a layout netlist, shifted in the simulator
SCAN_NETLIST ?= $(BUILD_DIR)/final/final.v

scan:
	SCAN_DIR=$(BUILD_DIR)/scan tests/scan/run.sh $(SCAN_NETLIST)

# clock tree and spare cells of a database with its tree built
LAYOUT_DB ?= $(BUILD_DIR)/6_final.odb

clock-tree:
	@export CHECK_DB=$(LAYOUT_DB); $(call script_recipe,scripts/report_clock_tree.tcl,report_clock_tree); grep -h "^check" $(LOG_DIR)/report_clock_tree.log

spares:
	@export CHECK_DB=$(LAYOUT_DB); $(call script_recipe,scripts/check_spares.tcl,check_spares); grep -h "^check" $(LOG_DIR)/check_spares.log

# continuous integration
SIGNOFF_OUT = build/$(DESIGN_TOP)/signoff
CHECK_STAGE = eco
CHECK_ODB = $(if $(filter eco,$(CHECK_STAGE)),5_eco,$(if $(filter route,$(CHECK_STAGE)),5_route,$(if $(filter cts,$(CHECK_STAGE)),4_cts,3_place)))
FLOORPLAN_CHECK ?= scripts/check_floorplan.tcl

# every step runs even after another has failed and make check then fails,
# the placed layout is checked even when a later stage fails, and the clean
# build has a folder of its own so that the stage outputs beside it survive
CHECK_BUILD_DIR = build/$(DESIGN_TOP)/check

check:
	@$(TOOLS_PRESENT)
	$(MAKE) -k BUILD_DIR=$(CHECK_BUILD_DIR) check-bench check-gate-place check-early check-floorplan check-route check-gate-route \
	  check-equiv check-scan check-clock-tree check-spares check-a1 check-b0

check-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/bench

check-place:
	rm -rf $(BUILD_DIR)
	$(MAKE) place
	$(MAKE) export-3_place

check-gate-place: check-place
	@$(call gate_recipe,3_place)

check-early: check-place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD_DIR)/3_place.def --out $(SIGNOFF_OUT)/early

check-floorplan: check-place
	@$(call script_recipe,$(FLOORPLAN_CHECK),check_floorplan); grep -h "^check" $(LOG_DIR)/check_floorplan.log

check-route: check-place
	$(MAKE) $(CHECK_STAGE)
	$(MAKE) export-$(CHECK_ODB)

check-gate-route: check-route
	$(if $(filter-out 3_place,$(CHECK_ODB)),@$(call gate_recipe,$(CHECK_ODB)))

# the same for a layout whose RTL gates registers of its own (B0), against a
# synthesis of its sources in words
check-equiv-words: check-place
	$(MAKE) equiv-words EQUIV_NETLIST=$$(ls $(BUILD_DIR)/3_place.v $(BUILD_DIR)/4_cts.v $(BUILD_DIR)/5_route.v $(BUILD_DIR)/5_eco.v 2>/dev/null | tail -n 1) \
	  EQUIV_RTL_FILES='$(RTL_FILES)' EQUIV_CONSTANTS='scan_en: 0' EQUIV_REMOVED_PORTS=scan_out

# revision A1 on this check's routed layout, in a folder of its own: both
# ECO scripts, the GDS XOR below Metal1 and the proof against the patched RTL
check-a1: check-route
	$(MAKE) final
	$(MAKE) A1_DIR=$(BUILD_DIR)_a1 a1

check-scan: check-route
	$(MAKE) scan SCAN_NETLIST=$(BUILD_DIR)/$(CHECK_ODB).v

check-clock-tree: check-route
	$(MAKE) clock-tree LAYOUT_DB=$(BUILD_DIR)/$(CHECK_ODB).odb

check-spares: check-route
	$(MAKE) spares LAYOUT_DB=$(BUILD_DIR)/$(CHECK_ODB).odb

# the last netlist that the flow reached, with scan_en held low and the scan
# outputs, which the RTL ties low, taken off both sides
check-equiv: check-place
	$(MAKE) equiv EQUIV_NETLIST=$$(ls $(BUILD_DIR)/3_place.v $(BUILD_DIR)/4_cts.v $(BUILD_DIR)/5_route.v $(BUILD_DIR)/5_eco.v 2>/dev/null | tail -n 1) \
	  EQUIV_CONSTANTS='scan_en: 0' EQUIV_REMOVED_PORTS=scan_out

# slack of the paths that the A1 changes lengthen, at sign-off's extraction
a1-reserve:
	@export CHECK_DB=$(LAYOUT_DB); $(call script_recipe,scripts/report_a1_reserve.tcl,report_a1_reserve); grep -h "^a1 reserve" $(LOG_DIR)/report_a1_reserve.log

# full sign-off of A0, A1 and B0 from a clean build, outside CI, one whole
# sign-off run after the other; SIGNOFF_FLAGS takes --record, and the release
# bars run on their own (make release), since a release compares its figures
# with the record.
SIGNOFF_FLAGS ?=
A1_BUILD_DIR = build/$(DESIGN_TOP)_a1

signoff:
	rm -rf $(BUILD_DIR) $(A1_BUILD_DIR) $(B0_DIR)
	$(MAKE) final
	$(MAKE) views
	$(MAKE) a1 a1-synth
	$(MAKE) views REVISION_DIR=$(A1_BUILD_DIR)
	$(MAKE) b0-final
	$(MAKE) b0-views
	status=0; \
	$(MAKE) sim || status=1; \
	$(MAKE) sim-a1 || status=1; \
	$(MAKE) b0-sim SIM_ARGS='+test=reset_port +a1' || status=1; \
	$(MAKE) b0-sim-netlist SIM_ARGS='+test=reset_port +a1' || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) b0-xcheck || status=1; \
	$(MAKE) scan || status=1; \
	$(MAKE) scan SCAN_NETLIST=$(A1_BUILD_DIR)/final/final.v BUILD_DIR=$(A1_BUILD_DIR) || status=1; \
	$(MAKE) b0-scan || status=1; \
	$(MAKE) clock-tree spares a1-reserve || status=1; \
	$(MAKE) b0-clock-tree b0-spares || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) check-views REVISION_DIR=$(A1_BUILD_DIR) || status=1; \
	$(MAKE) b0-check-views || status=1; \
	CHECK_DEF=$(BUILD_DIR)/final/final.def $(MAKE) -o check-place check-floorplan || status=1; \
	CHECK_DEF=$(B0_DIR)/final/final.def $(MAKE) -o check-place check-floorplan BUILD_DIR=$(B0_DIR) || status=1; \
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD_DIR)/final/final.v EQUIV_CONSTANTS='scan_en: 0' EQUIV_REMOVED_PORTS=scan_out || status=1; \
	$(MAKE) b0-equiv-words EQUIV_NETLIST=$(B0_DIR)/final/final.v EQUIV_CONSTANTS='scan_en: 0' EQUIV_REMOVED_PORTS=scan_out || status=1; \
	$(MAKE) b0-equiv-a1 || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff || status=1; \
	signoff run $(A1_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(A1_BUILD_DIR)/signoff || status=1; \
	signoff run $(B0_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(B0_DIR)/signoff || status=1; \
	exit $$status

# release bars on the builds that make signoff left, one level after the other
RELEASE_CONFIGS ?= $(SIGNOFF_CONFIG) $(A1_SIGNOFF) $(B0_SIGNOFF)

release:
	status=0; \
	for config in $(RELEASE_CONFIGS); do \
	  signoff run $$config -j $(THREADS) --release --out build/release/$$(basename $$config .toml) || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)
