# sign-off's DRC with the kit's extra rules as well as its main ones, on one
# revision's final GDS; sign-off's other runs leave the extra rules out at
# this size ([decks] of the configuration), and they take over an hour here
# REVISION_CONFIG is the revision's sign-off configuration, REVISION_DIR its
# build folder; the GDS is the configuration's, with its [vars] defaults
# (make b0-drc-full for B0's build folder)
REVISION_CONFIG ?= $(SIGNOFF_CONFIG)
DRC_FULL_DIR = $(REVISION_DIR)/drc_full

drc-full:
	rm -rf $(DRC_FULL_DIR) && mkdir -p $(DRC_FULL_DIR)/config
	python3 scripts/full_drc_config.py $(REVISION_CONFIG) $(DRC_FULL_DIR)/config/$(notdir $(REVISION_CONFIG))
	python3 scripts/gds_digest.py $$(python3 -c 'import string, tomllib; c = tomllib.load(open("$(REVISION_CONFIG)", "rb")); print(string.Template(c["files"]["gds"]).substitute(c.get("vars", {})))') \
	  > $(DRC_FULL_DIR)/gds_digest.txt; status=$$?; cat $(DRC_FULL_DIR)/gds_digest.txt; exit $$status
	start=$$SECONDS; \
	signoff run $(DRC_FULL_DIR)/config/$(notdir $(REVISION_CONFIG)) -j $(THREADS) --only drc --out $(DRC_FULL_DIR)/signoff \
	  > $(DRC_FULL_DIR)/signoff.log 2>&1; status=$$?; \
	echo "drc-full: $$((SECONDS - start)) s, exit $$status" | tee -a $(DRC_FULL_DIR)/signoff.log; \
	tail -n 15 $(DRC_FULL_DIR)/signoff.log; exit $$status

.PHONY: drc-full

# these rules are read ahead of the Makefile's own, whose first target stays
# the default
.DEFAULT_GOAL :=
