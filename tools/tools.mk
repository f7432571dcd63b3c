# versions, hashed into every stage record
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)
SIM_VERSION := $(shell poppy --version 2>/dev/null | head -n 1)
TOOL_VERSIONS = $(SYNTH_VERSION) / $(LAYOUT_VERSION)

# synthesis
SYNTH_SCRIPT = tools/synth.tcl
# pads are not read at all; scan flops come in by the layout's swap, and
# sg13g2_slgcp_1 only where the RTL instantiates it
SYNTH_DONT_USE = sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold \
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* \
  sg13g2_einvn_* sg13g2_dfrbp_2
SYNTH_RECIPE = \
  rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) && \
  SYNTH_DIR=$(SYNTH_DIR) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  $(FLOW_ENV) gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
    > $(SYNTH_DIR)/synth.log 2>&1 \
    || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }; \
  grep -h "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true

# layout: one batch run of the router's shell on a stage script
LAYOUT_SHELL = laypnr -no_init -no_splash -exit -threads $(THREADS)
layout_recipe = \
  mkdir -p $(LOG_DIR) && \
  $(FLOW_ENV) $(LAYOUT_SHELL) $(1) > $(LOG_DIR)/$(basename $(notdir $(1))).log 2>&1 \
    || { tail -n 40 $(LOG_DIR)/$(basename $(notdir $(1))).log; exit 1; }

# database to DEF, for sign-off's early run and the pictures
define DEF_SCRIPT
read_lef $(TECH_LEF)
foreach lef {$(CELL_LEFS)} { read_lef $$lef }
read_db $(DEF_FROM)
write_def $(DEF_TO)
endef
export DEF_SCRIPT
def_recipe = \
  mkdir -p $(LOG_DIR) && \
  printf '%s\n' "$$DEF_SCRIPT" > $(LOG_DIR)/write_def.tcl && \
  $(LAYOUT_SHELL) $(LOG_DIR)/write_def.tcl > $(LOG_DIR)/write_def.log 2>&1 \
    || { tail -n 20 $(LOG_DIR)/write_def.log; exit 1; }

# equivalence
# the checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down
EQUIV_DIR = $(shell realpath -m $(BUILD_DIR))/equiv
EQUIV_WALL_SECONDS ?= 1800
comma = ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(strip $(patsubst %,'%',$(SLOW_LIBERTY))))
EQUIV_RECIPE = \
  rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
  cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v && \
  cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages && \
  gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBERTY)) \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
    --findings $(EQUIV_DIR)/in/reference.findings \
    -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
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

# simulation of the testbench, four-state
SIM_SEED ?= 1
SIM_RECIPE = \
  mkdir -p $(SIM_DIR) && \
  poppy sim $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) $(SIM_ARGS)
