# hand-off views of one revision's routed layout
# REVISION_DIR is the revision's build folder, build/$(DESIGN_TOP)_a1 for A1
REVISION_DIR ?= $(BUILD_DIR)
VIEW_DIR = $(REVISION_DIR)/views
VIEW_CORNERS = slow typical fast
export REVISION_DIR VIEW_DIR

REVISION_LAYOUT = $(REVISION_DIR)/6_final.odb $(REVISION_DIR)/final/final.def \
  $(REVISION_DIR)/final/final.v $(REVISION_DIR)/final/final.gds
VIEW_OUTPUTS = $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),.gds .lef .v _power.v .pins) \
  $(VIEW_DIR)/func.sdc $(VIEW_DIR)/shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEW_DIR)/$(DESIGN_TOP)_$(corner),.lib .spef .clocks))
VIEW_INPUTS = $(REVISION_LAYOUT) scripts/views.tcl flow/settings.tcl $(SDC_FUNC) $(SDC_SHIFT) \
  mk/views.mk tools/tools.mk

# the revision's build folder belongs to its flow, so the views keep their
# logs and stage record in a folder of their own
views check-views: LOG_DIR = $(VIEW_DIR)/logs
views: STAMP_DIR = $(VIEW_DIR)/stamps

# sign-off extracts in OpenROAD from the DEF, and so do the views, since the
# layout tool's own extraction differs from it
EXTRACT_SHELL = openroad -no_init -no_splash -exit -threads $(THREADS)

# the models are timed without driving cells, which would put the slow
# library's port drive into every arc
VIEW_RECIPE = \
  rm -rf $(VIEW_DIR) && mkdir -p $(LOG_DIR) && \
  cp $(REVISION_DIR)/final/final.gds $(VIEW_DIR)/$(DESIGN_TOP).gds && \
  cp $(REVISION_DIR)/final/final.v $(VIEW_DIR)/$(DESIGN_TOP).v && \
  cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEW_DIR)/ && \
  grep -v '^set_driving_cell' $(SDC_FUNC) > $(VIEW_DIR)/model.sdc && \
  export VIEW_STEP=parasitics && \
  { $(EXTRACT_SHELL) scripts/views.tcl > $(LOG_DIR)/views_parasitics.log 2>&1 \
    || { tail -n 40 $(LOG_DIR)/views_parasitics.log; exit 1; }; } && \
  $(foreach step,layout $(VIEW_CORNERS),export VIEW_STEP=$(step) && $(call script_recipe,scripts/views.tcl,views_$(step)) &&) \
  grep -h '^views:' $(LOG_DIR)/views_*.log

views:
	@for file in $(REVISION_LAYOUT); do \
	  [ -f $$file ] || { echo "views: $$file is missing, the revision has no final layout"; exit 1; }; \
	done
	$(call stage,7_views,$(VIEW_OUTPUTS),$(VIEW_INPUTS),$(VIEW_RECIPE))

check-views:
	@mkdir -p $(LOG_DIR)
	python3 scripts/check_views.py --design $(DESIGN_TOP) --views $(VIEW_DIR) \
	  --def $(REVISION_DIR)/final/final.def --plan doc/plan.rst --sdc $(SDC_FUNC) \
	  2>&1 | tee $(LOG_DIR)/check_views.log; exit $${PIPESTATUS[0]}

.PHONY: views check-views

# these rules are read ahead of the Makefile's own, whose first target stays
# the default
.DEFAULT_GOAL :=
