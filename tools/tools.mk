# versions, hashed into every stage record
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)
SIM_VERSION := $(shell poppy --version 2>/dev/null | head -n 1)
TOOL_VERSIONS = $(SYNTH_VERSION) / $(LAYOUT_VERSION)
TOOLS_PRESENT = \
  for tool in gatesyn laypnr eqcheck poppy; do \
    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
  done

# synthesis
SYNTH_SCRIPT = tools/synth.tcl
# pads are not read at all, scan flops come in by the layout's swap, and
# sg13g2_slgcp_1 only where the RTL instantiates it
SYNTH_DONT_USE = sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold \
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* \
  sg13g2_einvn_* sg13g2_dfrbp_2
SYNTH_RECIPE = \
  rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) && \
  SYNTH_DIR=$(SYNTH_DIR) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  $(FLOW_ENV) gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
    > $(SYNTH_DIR)/synth.log 2>&1 \
    || { grep -E "^(ERROR|Warning)" $(SYNTH_DIR)/synth.log | head -n 30; tail -n 5 $(SYNTH_DIR)/synth.log; exit 1; }; \
  awk '$$3 ~ /^(sg13g2_|RM_)/ { total += $$1; if ($$3 ~ /^sg13g2_(buf|tie)/) aside += $$1 } \
    END { printf "cells %d, without buffers and ties %d\n", total, total - aside }' \
    $(SYNTH_DIR)/cells.rpt > $(SYNTH_DIR)/summary.txt; \
  grep -h "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/summary.txt || true; \
  grep -h "^worst slack" $(SYNTH_DIR)/results.rpt >> $(SYNTH_DIR)/summary.txt; \
  cat $(SYNTH_DIR)/summary.txt

# layout: one batch run of the router's shell on a stage script
LAYOUT_SHELL = laypnr -no_init -no_splash -exit -threads $(THREADS)
layout_recipe = \
  mkdir -p $(LOG_DIR) && \
  $(FLOW_ENV) $(LAYOUT_SHELL) $(1) > $(LOG_DIR)/$(basename $(notdir $(1))).log 2>&1 \
    || { tail -n 40 $(LOG_DIR)/$(basename $(notdir $(1))).log; exit 1; }

# revision A1's scripts route with antenna cures by metal bridges alone, since
# a metal-only change may add no diode
ECO_ROUTE_OPTIONS = -bridge_antennas
export ECO_ROUTE_OPTIONS

# a script of the router's shell outside the flow, timed as sign-off's modes
script_recipe = \
  mkdir -p $(LOG_DIR) && \
  $(LAYOUT_SHELL) $(1) > $(LOG_DIR)/$(2).log 2>&1 \
    || { tail -n 40 $(LOG_DIR)/$(2).log; exit 1; }

# stage gate, timed as sign-off's functional mode with the test pins held
gate_recipe = \
  mkdir -p $(LOG_DIR) $(REPORT_DIR) && \
  GATE_STAGE=$(1) $(LAYOUT_SHELL) scripts/flow_gate.tcl > $(LOG_DIR)/$(1)_gate.log 2>&1; \
  status=$$?; grep "^gate" $(LOG_DIR)/$(1)_gate.log || tail -n 20 $(LOG_DIR)/$(1)_gate.log; \
  exit $$status

# database to DEF and netlist, for sign-off's early run and the equivalence check
define EXPORT_SCRIPT
read_lef $(TECH_LEF)
foreach lef {$(CELL_LEFS)} { read_lef $$lef }
read_db $(BUILD_DIR)/$(EXPORT_STAGE).odb
write_def $(BUILD_DIR)/$(EXPORT_STAGE).def
write_verilog $(BUILD_DIR)/$(EXPORT_STAGE).v
endef
export EXPORT_SCRIPT
export_recipe = \
  mkdir -p $(LOG_DIR) && \
  printf '%s\n' "$$EXPORT_SCRIPT" > $(LOG_DIR)/$(EXPORT_STAGE)_export.tcl && \
  $(LAYOUT_SHELL) $(LOG_DIR)/$(EXPORT_STAGE)_export.tcl > $(LOG_DIR)/$(EXPORT_STAGE)_export.log 2>&1 \
    || { tail -n 20 $(LOG_DIR)/$(EXPORT_STAGE)_export.log; exit 1; }

# equivalence
# the checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down; revision A1 sets its
# own RTL, hints, netlist and folder
EQUIV_DIR = $(shell realpath -m $(BUILD_DIR))/equiv
EQUIV_RTL_FILES = $(RTL_FILES)
EQUIV_HINTS = $(SYNTH_DIR)/stages
EQUIV_WALL_SECONDS ?= 1800
comma = ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(strip $(patsubst %,'%',$(SLOW_LIBERTY))))
EQUIV_RECIPE = \
  rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
  $(if $(EQUIV_REMOVED_PORTS), \
    python3 tools/remove_ports.py $(DESIGN_TOP) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(EQUIV_REMOVED_PORTS), \
    cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v) && \
  cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages && \
  gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBERTY)) \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
    --findings $(EQUIV_DIR)/in/reference.findings \
    -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL_FILES) \
    > $(EQUIV_DIR)/reference.log 2>&1 \
    || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }; \
  sed -e 's|@TOP@|$(DESIGN_TOP)|g' \
      -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
      -e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' \
      -e '/^constants: {}$$/d' \
      -e 's|@WALL@|$(EQUIV_WALL_SECONDS)|' \
      -e 's|@THREADS@|$(THREADS)|' \
      tools/equiv.yaml > $(EQUIV_DIR)/job.yaml && \
  cd $(EQUIV_DIR) && eqcheck --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -n 5 $(EQUIV_DIR)/equiv.log; \
  [ $$status -eq 0 ] || { echo "equivalence: exit $$status, not proved"; exit 1; }

# equivalence against other sources: EQUIV_RTL_FILES are synthesized as the
# netlist's own sources were, and the design as read, its registers named as
# that synthesis names them, is the reference. Clock gates stand for the
# enables of their registers, and a clear is taken to end away from a clock
# edge, as its removal check makes it (revision B0's netlist against A1's
# patched RTL, whose gates of reset registers open in reset).
EQUIV_WORDS_RECIPE = \
  rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/reference && \
  $(if $(EQUIV_REMOVED_PORTS), \
    python3 tools/remove_ports.py $(DESIGN_TOP) $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(EQUIV_REMOVED_PORTS), \
    cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v) && \
  SYNTH_DIR=$(EQUIV_DIR)/reference RTL_FILES='$(EQUIV_RTL_FILES)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_WORDS=$(EQUIV_DIR)/in/reference.v SYNTH_REMOVE_PORTS='$(EQUIV_REMOVED_PORTS)' $(FLOW_ENV) gatesyn $(SYNTH_SCRIPT) \
    > $(EQUIV_DIR)/reference.log 2>&1 \
    || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }; \
  sed -e 's|@TOP@|$(DESIGN_TOP)|g' \
      -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
      -e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' \
      -e '/^constants: {}$$/d' \
      -e 's|@WALL@|$(EQUIV_WALL_SECONDS)|' \
      -e 's|@THREADS@|$(THREADS)|' \
      tools/equiv_words.yaml > $(EQUIV_DIR)/job.yaml && \
  cd $(EQUIV_DIR) && eqcheck --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -n 5 $(EQUIV_DIR)/equiv.log; \
  [ $$status -eq 0 ] || { echo "equivalence: exit $$status, not proved"; exit 1; }

# simulation of the testbench, four-state
SIM_SEED ?= 1
SIM_SOURCES ?= $(RTL_FILES)
SIM_RANDOM_START = --two-state=random:$(SIM_SEED) --two-state-module $(DESIGN_TOP)
SIM_RECIPE = \
  mkdir -p $(SIM_DIR) && \
  poppy sim --threads $(THREADS) -nospecify -I tb $(SIM_MODELS) $(SIM_SOURCES) $(BENCH_FILES) \
    $(foreach define,$(BENCH_DEFINES),+define+$(define)) $(SIM_START) \
    --top $(BENCH_TOP) --seed $(SIM_SEED) $(SIM_ARGS) > $(SIM_DIR)/sim.log 2>&1; \
  status=$$?; tail -n 5 $(SIM_DIR)/sim.log; \
  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(SIM_DIR)/sim.log
