# pictures of one revision's routed layout, drawn from its DEF: the floorplan
# with the cells by RTL unit, and the signal routing on the same canvas
# runs/a0_floorplan.png and runs/a0_routing.png are copies of what make
# pictures writes for A0; for A1 set REVISION_DIR=build/$(DESIGN_TOP)_a1 and
# PICTURE_REVISION=a1
PICTURE_DIR ?= build/pictures
PICTURE_REVISION ?= a0
PICTURE_DEF ?= $(REVISION_DIR)/final/final.def
PICTURE_LOG = $(PICTURE_DIR)/$(PICTURE_REVISION)_pictures.log
PICTURE_THREADS ?= 2

pictures:
	@[ -f $(PICTURE_DEF) ] || { echo "pictures: $(PICTURE_DEF) is missing, the revision has no final layout"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	klayout -b -r scripts/layout_pictures.py -rd def_file=$(PICTURE_DEF) -rd lef_files='$(TECH_LEF) $(CELL_LEFS)' \
	  -rd out_dir=$(PICTURE_DIR) -rd revision=$(PICTURE_REVISION) -rd threads=$(PICTURE_THREADS) \
	  > $(PICTURE_LOG) 2>&1 || { grep -v '^Warning' $(PICTURE_LOG) | tail -n 20; exit 1; }
	@grep -h '^pictures:' $(PICTURE_LOG)

.PHONY: pictures

# these rules are read ahead of the Makefile's own, whose first target stays
# the default
.DEFAULT_GOAL :=
