# power split and clock branches of a routed layout
# POWER_DIR is a sign-off run's power folder, with report.json one folder up
ANALYSIS_DB ?= $(BUILD_DIR)/6_final.odb
POWER_DIR ?= $(BUILD_DIR)/signoff/power
ANALYSIS_DIR ?= $(patsubst %/,%,$(dir $(ANALYSIS_DB)))/analysis
CLOCK_PICTURE ?= $(ANALYSIS_DIR)/clock_branches.png
PYTHON_EXE ?= python3

# the layout's build folder belongs to its flow, so the analysis keeps its
# log, extraction and tables in a folder of its own
clock-trace: LOG_DIR = $(ANALYSIS_DIR)/logs

clock-trace:
	@[ -f $(ANALYSIS_DB) ] || { echo "clock-trace: $(ANALYSIS_DB) is missing"; exit 1; }
	@export ANALYSIS_DB=$(ANALYSIS_DB) ANALYSIS_DIR=$(ANALYSIS_DIR); \
	  $(call script_recipe,scripts/clock_branches.tcl,clock_branches); \
	  grep -h "^clock branches" $(LOG_DIR)/clock_branches.log

# the picture needs KLayout's Python module
clock-branches: clock-trace
	$(PYTHON_EXE) scripts/clock_branches.py --analysis $(ANALYSIS_DIR) --picture $(CLOCK_PICTURE)

power-split: clock-trace
	python3 scripts/power_split.py --power $(POWER_DIR) --analysis $(ANALYSIS_DIR)

# the worst setup paths at slow with each one's clock skew
path-skew: LOG_DIR = $(ANALYSIS_DIR)/logs

path-skew:
	@[ -f $(ANALYSIS_DB) ] || { echo "path-skew: $(ANALYSIS_DB) is missing"; exit 1; }
	@export ANALYSIS_DB=$(ANALYSIS_DB) ANALYSIS_DIR=$(ANALYSIS_DIR); \
	  $(call script_recipe,scripts/worst_path_skew.tcl,worst_path_skew); \
	  grep -h "^path skew" $(LOG_DIR)/worst_path_skew.log

.PHONY: clock-trace clock-branches power-split path-skew

# these rules are read ahead of the Makefile's own, whose first target stays
# the default
.DEFAULT_GOAL :=
