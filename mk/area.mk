# AREA BY STAGE
# Cell area by class in each stage's database, against the utilization limit. The databases
# are read as they are: a missing one fails the report and is never rebuilt from here.
AREA_STAGES ?= 3_scan 3_place_detail 4_cts 4_repair 5_route_global 6_final
AREA_DIR    := $(BUILD)/area
AREA_RUN     = $(OPENROAD) -exit -no_init -threads 1 scripts/area_by_stage.tcl
AREA_BAD    := $(AREA_DIR)/bad

.PHONY: area area-fails

area:
	@mkdir -p $(AREA_DIR)
	@AREA_DBS="$(foreach stage,$(AREA_STAGES),$(PNR)/$(stage).odb)" $(AREA_RUN) > $(AREA_DIR)/area.log 2>&1; status=$$?; \
	  sed -n '/^class/,$$p' $(AREA_DIR)/area.log; grep '^FAIL' $(AREA_DIR)/area.log; \
	  [ $$status -eq 0 ] && grep -q '^AREA ' $(AREA_DIR)/area.log && ! grep -q '^FAIL' $(AREA_DIR)/area.log \
	  || { echo "FAIL area: see $(AREA_DIR)/area.log"; exit 1; }

# The report must refuse a file that is no database, and a NAND2 under a hold buffer's name
# in a copy of the repaired tree.
area-fails:
	@mkdir -p $(AREA_BAD)
	@echo "not a database" > $(AREA_BAD)/text.odb
	CORRUPT_KIND=area CORRUPT_FROM=$(PNR)/4_repair.odb CORRUPT_TO=$(AREA_BAD)/mislabelled.odb \
	  $(OPENROAD) -exit -no_init -threads 1 tests/cases/own_checks_corrupt.tcl > $(AREA_BAD)/mislabelled.odb.log 2>&1 \
	  || { tail -5 $(AREA_BAD)/mislabelled.odb.log; exit 1; }
	@grep '^corrupted' $(AREA_BAD)/mislabelled.odb.log
	@for bad in text mislabelled; do \
	  AREA_DBS="$(PNR)/3_scan.odb $(AREA_BAD)/$$bad.odb" $(AREA_RUN) > $(AREA_BAD)/$$bad.log 2>&1; status=$$?; \
	  grep '^FAIL' $(AREA_BAD)/$$bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL area' $(AREA_BAD)/$$bad.log; then \
	    echo "area: $$bad.odb was not rejected"; exit 1; fi; \
	done; echo "area: both bad inputs rejected as they must be"
