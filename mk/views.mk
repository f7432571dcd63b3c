# hand-off views of one revision's routed layout
# REVISION_DIR is the revision's build folder, build/$(DESIGN_TOP)_a1 for A1
REVISION_DIR ?= $(BUILD_DIR)
VIEW_DIR = $(REVISION_DIR)/views
VIEW_CORNERS = slow typical fast
export REVISION_DIR VIEW_DIR

REVISION_LAYOUT = $(REVISION_DIR)/6_final.odb $(REVISION_DIR)/final/final.def \
  $(REVISION_DIR)/final/final.v $(REVISION_DIR)/final/final.gds
VIEW_MODES = func:$(SDC_FUNC) shift:$(SDC_SHIFT)
VIEW_OUTPUTS = $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),.gds .lef .v _power.v .pins) \
  $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEW_DIR)/$(DESIGN_TOP)_$(corner),.lib .spef .clocks) \
    $(VIEW_DIR)/$(DESIGN_TOP)_func_$(corner).sdc $(VIEW_DIR)/$(DESIGN_TOP)_shift_$(corner).sdc)
VIEW_INPUTS = $(REVISION_LAYOUT) scripts/views.tcl scripts/view_timing.tcl scripts/timing_sessions.sh \
  scripts/standalone_sdc.py flow/settings.tcl $(SDC_FUNC) $(SDC_SHIFT) mk/views.mk tools/tools.mk

# the revision's build folder belongs to its flow, so the views keep their
# logs, timing reports and stage record in folders of their own
VIEW_TIMING_DIR = $(VIEW_DIR)/timing
views check-views: LOG_DIR = $(VIEW_DIR)/logs
views: STAMP_DIR = $(VIEW_DIR)/stamps
export MODEL_SDC = $(VIEW_TIMING_DIR)/model.sdc

# sign-off extracts in OpenROAD from the DEF, and so do the views, since the
# layout tool's own extraction differs from it
EXTRACT_SHELL = openroad -no_init -no_splash -exit -threads $(THREADS)

# flat timing in OpenROAD, one corner and one set of constraints a session,
# as sign-off times the layout
VIEW_TIMING_SHELL = openroad -no_init -no_splash -exit -threads 2

# the standalone constraints of each mode and corner name the register that
# the port budgets count from, which the project's constraints find at run
# time; it differs from corner to corner
PROJECT_TIMING = \
  for mode in $(VIEW_MODES); do \
    for corner in $(VIEW_CORNERS); do \
      echo "$(LOG_DIR)/timing_project_$${mode%%:*}_$$corner.log $(VIEW_TIMING_DIR)/project_$${mode%%:*}_$$corner.txt $$corner $${mode\#*:} 0 $(VIEW_TIMING_SHELL)"; \
    done; \
  done | scripts/timing_sessions.sh && \
  for mode in $(VIEW_MODES); do \
    for corner in $(VIEW_CORNERS); do \
      python3 scripts/standalone_sdc.py $${mode\#*:} $(VIEW_TIMING_DIR)/project_$${mode%%:*}_$$corner.txt $$corner \
        $(VIEW_DIR)/$(DESIGN_TOP)_$${mode%%:*}_$$corner.sdc || exit 1; \
    done; \
  done

# the models are timed without driving cells, which would put the slow
# library's port drive into every arc
VIEW_RECIPE = \
  rm -rf $(VIEW_DIR) && mkdir -p $(LOG_DIR) $(VIEW_TIMING_DIR) && \
  cp $(REVISION_DIR)/final/final.gds $(VIEW_DIR)/$(DESIGN_TOP).gds && \
  cp $(REVISION_DIR)/final/final.v $(VIEW_DIR)/$(DESIGN_TOP).v && \
  grep -v '^set_driving_cell' $(SDC_FUNC) > $(MODEL_SDC) && \
  export VIEW_STEP=parasitics && \
  { $(EXTRACT_SHELL) scripts/views.tcl > $(LOG_DIR)/views_parasitics.log 2>&1 \
    || { tail -n 40 $(LOG_DIR)/views_parasitics.log; exit 1; }; } && \
  $(foreach step,layout $(VIEW_CORNERS),export VIEW_STEP=$(step) && $(call script_recipe,scripts/views.tcl,views_$(step)) &&) \
  $(PROJECT_TIMING) && \
  grep -h '^views:' $(LOG_DIR)/views_*.log

views:
	@for file in $(REVISION_LAYOUT); do \
	  [ -f $$file ] || { echo "views: $$file is missing, the revision has no final layout"; exit 1; }; \
	done
	$(call stage,7_views,$(VIEW_OUTPUTS),$(VIEW_INPUTS),$(VIEW_RECIPE))

# the standalone constraints timed as the project's are, and the models'
# conditions timed flat, both in OpenROAD and in the timer that writes the
# models; the models are judged against the latter
CHECK_VIEWS_SDC_DIR ?= $(VIEW_DIR)

check-views:
	@mkdir -p $(LOG_DIR) $(VIEW_TIMING_DIR)
	for corner in slow fast; do \
	  python3 scripts/standalone_sdc.py --measure $(SDC_FUNC) - $$corner $(VIEW_TIMING_DIR)/arcs_$$corner.sdc || exit 1; \
	done
	{ for mode in func shift; do \
	    for corner in slow fast; do \
	      echo "$(LOG_DIR)/timing_standalone_$${mode}_$$corner.log $(VIEW_TIMING_DIR)/standalone_$${mode}_$$corner.txt $$corner \
	        $(CHECK_VIEWS_SDC_DIR)/$(DESIGN_TOP)_$${mode}_$$corner.sdc 0 $(VIEW_TIMING_SHELL)"; \
	    done; \
	  done; \
	  for corner in slow fast; do \
	    echo "$(LOG_DIR)/timing_arcs_$$corner.log $(VIEW_TIMING_DIR)/arcs_$$corner.txt $$corner $(VIEW_TIMING_DIR)/arcs_$$corner.sdc 1 $(LAYOUT_SHELL)"; \
	    echo "$(LOG_DIR)/timing_arcs_$${corner}_openroad.log $(VIEW_TIMING_DIR)/arcs_$${corner}_openroad.txt $$corner \
	      $(VIEW_TIMING_DIR)/arcs_$$corner.sdc 1 $(VIEW_TIMING_SHELL)"; \
	  done; } | scripts/timing_sessions.sh
	python3 scripts/check_views.py --design $(DESIGN_TOP) --views $(VIEW_DIR) \
	  --def $(REVISION_DIR)/final/final.def --plan doc/plan.rst --sdc $(SDC_FUNC) \
	  --timing $(VIEW_TIMING_DIR) --sdc-dir $(CHECK_VIEWS_SDC_DIR) \
	  2>&1 | tee $(LOG_DIR)/check_views.log; exit $${PIPESTATUS[0]}

.PHONY: views check-views

# these rules are read ahead of the Makefile's own, whose first target stays
# the default
.DEFAULT_GOAL :=
