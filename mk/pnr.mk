# PLACE AND ROUTE
PNR         ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH)/$(DESIGN).synth.v
PNR_SDC     ?= constraints/$(DESIGN)_func.sdc
PNR_SCRIPTS := flow/pnr
PNR_COMMON  := $(PNR_SCRIPTS)/platform.tcl $(PNR_SCRIPTS)/settings.tcl
OPENROAD    ?= openroad

# The outline is held since RTL freeze, as "width height" in um. Left empty, it follows the netlist.
PNR_DIE     ?= 335.016 279.180

export PNR_DIR = $(PNR)
export PNR_NETLIST PNR_SDC PNR_DIE THREADS

# Each stage reads the previous checkpoint and writes its own, with its log beside it.
define pnr_stage
	@mkdir -p $(PNR)
	@echo "openroad $(1) -> $(PNR)/$(1).odb"
	@start=$$(date +%s); \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(PNR_SCRIPTS)/$(1).tcl > $(PNR)/$(1).log 2>&1 \
	  || { tail -25 $(PNR)/$(1).log; echo "FAILED $(1), see $(PNR)/$(1).log"; exit 1; }; \
	  grep -E '^(OUTLINE|CHANNEL|POWER|SCAN|PLACE|TIMING|CHECK|RUNTIME|ECO)' $(PNR)/$(1).log || true; \
	  echo "RUNTIME $(1) $$(( $$(date +%s) - start )) s"
endef

.PHONY: floorplan pdn scan place-global place cts route-global route eco final layout-image check-floorplan check-floorplan-fails

floorplan: $(PNR)/2_floorplan.odb
pdn: $(PNR)/2_pdn.odb
scan: $(PNR)/3_scan.odb
place-global: $(PNR)/3_place_global.odb
place: $(PNR)/3_place_detail.odb
cts: $(PNR)/4_repair.odb
route-global: $(PNR)/5_route_global.odb
route: $(PNR)/5_route.odb
eco: $(PNR)/5_eco_swaps.odb
final: $(PNR)/6_final.gds

$(PNR)/pin_order.txt: $(PNR_SCRIPTS)/pin_order.tcl
	@mkdir -p $(PNR)
	tclsh $< $@

$(PNR)/2_floorplan.odb: $(PNR_SCRIPTS)/2_floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST) $(PNR)/pin_order.txt
	$(call pnr_stage,2_floorplan)

$(PNR)/2_pdn.odb: $(PNR_SCRIPTS)/2_pdn.tcl $(PNR)/2_floorplan.odb
	$(call pnr_stage,2_pdn)

$(PNR)/3_scan.odb: $(PNR_SCRIPTS)/3_scan.tcl $(PNR)/2_pdn.odb
	$(call pnr_stage,3_scan)

$(PNR)/3_place_global.odb: $(PNR_SCRIPTS)/3_place_global.tcl $(PNR)/3_scan.odb $(PNR_SDC)
	$(call pnr_stage,3_place_global)

$(PNR)/3_place_detail.odb: $(PNR_SCRIPTS)/3_place_detail.tcl $(PNR)/3_place_global.odb
	$(call pnr_stage,3_place_detail)

$(PNR)/4_cts.odb: $(PNR_SCRIPTS)/4_cts.tcl $(PNR)/3_place_detail.odb
	$(call pnr_stage,4_cts)

$(PNR)/4_repair.odb: $(PNR_SCRIPTS)/4_repair.tcl $(PNR)/4_cts.odb
	$(call pnr_stage,4_repair)

$(PNR)/5_route_global.odb: $(PNR_SCRIPTS)/5_route_global.tcl $(PNR)/4_repair.odb
	$(call pnr_stage,5_route_global)

$(PNR)/5_route.odb: $(PNR_SCRIPTS)/5_route.tcl $(PNR)/5_route_global.odb
	$(call pnr_stage,5_route)

# The ECO stage chooses on the extracted parasitics what they still miss, and makes those
# changes on the routed database in a session of its own.
$(PNR)/5_eco.odb: $(PNR_SCRIPTS)/5_eco.tcl $(PNR_SCRIPTS)/5_eco_apply.tcl $(PNR_SCRIPTS)/eco.tcl $(PNR)/5_route.odb
	$(call pnr_stage,5_eco)
	$(call pnr_stage,5_eco_apply)

# The nets of the markers that the ECO's route left are routed again in a session of their own.
$(PNR)/5_eco_clean.odb: $(PNR_SCRIPTS)/5_eco_clean.tcl $(PNR_SCRIPTS)/eco.tcl $(PNR)/5_eco.odb
	$(call pnr_stage,5_eco_clean)

# A second pass of swaps only, on the first pass's extracted result: that pass's route moves
# wires beyond the nets that it splits.
$(PNR)/5_eco_swaps.odb: $(PNR_SCRIPTS)/5_eco_swaps.tcl $(PNR_SCRIPTS)/5_eco_swaps_apply.tcl $(PNR_SCRIPTS)/5_eco.tcl \
                         $(PNR_SCRIPTS)/5_eco_apply.tcl $(PNR_SCRIPTS)/eco.tcl $(PNR)/5_eco_clean.odb
	$(call pnr_stage,5_eco_swaps)
	$(call pnr_stage,5_eco_swaps_apply)

$(PNR)/6_final.odb: $(PNR_SCRIPTS)/6_final.tcl $(PNR)/5_eco_swaps.odb
	$(call pnr_stage,6_final)

# GDS
# KLayout streams the final DEF with the kit's cell layouts. The SRAMs have no layout in the
# kit, so they stay empty cells for the integrator's abstract.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PNR_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
PNR_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout

$(PNR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PNR_LEFS) --reference-dir $(abspath $(PNR))

$(PNR)/6_final.gds: $(PNR)/6_final.odb $(PNR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(PNR)/6_final.def \
	  -rd in_files="$(PNR_CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PNR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(PNR)/6_final.gds.log 2>&1 \
	  || { tail -20 $(PNR)/6_final.gds.log; exit 1; }

# LAYOUT PICTURE
LAYOUT_STAGE   ?= 3_place_global
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

layout-image: $(PNR)/$(LAYOUT_STAGE).png

$(PNR)/%.boxes: $(PNR)/%.odb $(PNR_SCRIPTS)/layout_boxes.tcl
	PNR_STAGE=$* $(OPENROAD) -exit -no_init -threads 1 $(PNR_SCRIPTS)/layout_boxes.tcl > $(PNR)/$*.boxes.log 2>&1

$(PNR)/%.png: $(PNR)/%.boxes $(PNR_SCRIPTS)/layout_image.py
	$(KLAYOUT_PYTHON) $(PNR_SCRIPTS)/layout_image.py $< $@

# FLOORPLAN CHECK
CHECK_DB ?= $(lastword $(wildcard $(PNR)/3_place_global.odb $(PNR)/3_place_detail.odb))
CHECK_RUN = PIN_ORDER=$(PNR)/pin_order.txt $(OPENROAD) -exit -no_init -threads 1

check-floorplan: $(PNR)/3_place_global.odb
	CHECK_DB=$(CHECK_DB) $(CHECK_RUN) scripts/check_floorplan.tcl

# The check must fail on a copy with a turned APP bank and a stream pin on the wrong edge.
check-floorplan-fails: $(PNR)/3_place_global.odb
	@mkdir -p $(PNR)/check_bad
	CHECK_DB=$(CHECK_DB) CHECK_BAD_DB=$(PNR)/check_bad/corrupt.odb $(CHECK_RUN) tests/cases/floorplan_corrupt.tcl
	@CHECK_DB=$(PNR)/check_bad/corrupt.odb $(CHECK_RUN) scripts/check_floorplan.tcl > $(PNR)/check_bad/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE)|passed' $(PNR)/check_bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan passed a corrupted floorplan"; exit 1; fi; \
	  grep -q '^FAIL app_block' $(PNR)/check_bad/check.log && grep -q '^FAIL pin_sides' $(PNR)/check_bad/check.log \
	  || { echo "check-floorplan failed for another reason"; exit 1; }; \
	  echo "check-floorplan rejects the corrupted copy as it must"
