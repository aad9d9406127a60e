# derivative with a two-macro segment table: its own RTL and synthesis, laid
# out in its own slot in a build folder of its own, closed at 137.5 MHz
SEG512_DIR ?= $(BUILD)/seg512
SEG512_DESIGN = design_seg512.json
SEG512_SDC ?= constraints/roe_func.sdc
SEG512_SETTINGS ?= flow/seg512.tcl
SEG512_MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SEG512_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SEG512_DESIGN)"))["files"]))')
SEG512_VARS = FLOW_DIR=$(SEG512_DIR) FLOW_SYNTH_DIR=$(SEG512_DIR) FLOW_DESIGN_JSON=$(SEG512_DESIGN) \
  FLOW_MEMORIES="$(SEG512_MEMORIES)" FLOW_SDC=$(SEG512_SDC) GRADE_SDC=$(SEG512_SDC) \
  FLOORPLAN_SETTINGS=$(SEG512_SETTINGS) FLOW_HOLD_SDC=constraints/roe_shift.sdc

.PHONY: seg512-bench-signoff seg512 seg512-synth seg512-place seg512-views seg512-early seg512-equiv seg512-floorplan-check \
  seg512-floorplan-check-fails seg512-own-checks signoff-seg512 seg512-regions seg512-pictures seg512-cts seg512-route
seg512-synth:
	$(MAKE) synth $(SEG512_VARS)

seg512: seg512-synth
	$(MAKE) final $(SEG512_VARS)

seg512-place: seg512-synth
	$(MAKE) place $(SEG512_VARS)

seg512-cts: seg512-synth
	$(MAKE) cts $(SEG512_VARS)

seg512-route: seg512-synth
	$(MAKE) route $(SEG512_VARS)

seg512-views: seg512
	$(MAKE) views $(SEG512_VARS) VIEWS_TARGET=seg512-views

# CI: placement, early sign-off on its DEF, equivalence of its placed netlist
# with its own RTL and the floorplan check, which must fail on the compact's
# placement (too large, four banks)
SEG512_SLOT = 1850 1480
SEG512_FLOORPLAN_ENV = FLOORPLAN_SLOT="$(SEG512_SLOT)" FLOORPLAN_AREA=2665000 FLOORPLAN_UTILIZATION="58 70" \
  FLOORPLAN_GROUPS="0.85 0.1" FLOORPLAN_TABLE="RM_IHPSG13_1P_512x64 2 row" \
  MACRO_LEFS="$(foreach m,$(SEG512_MEMORIES),$(SRAM_LEF)/$(m).lef)"
# the locked bench, coverage and mutants on its RTL
seg512-bench-signoff:
	$(SIGNOFF) run signoff/$(TOP)_seg512.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_seg512

seg512-early: seg512-place
	$(SIGNOFF) run signoff/$(TOP)_seg512.toml --early $(SEG512_DIR)/place.def --out $(SIGNOFF_OUT)/early_seg512

seg512-equiv: seg512-place
	$(MAKE) equiv EQUIV_DIR=$(BUILD)/equiv_seg512 EQUIV_NETLIST=$(SEG512_DIR)/place.v $(SEG512_VARS)

seg512-floorplan-check: seg512-place
	$(FLOORPLAN_CHECK_ENV) $(SEG512_FLOORPLAN_ENV) DEF=$(SEG512_DIR)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl

seg512-floorplan-check-fails: seg512-place compact-place
	! $(FLOORPLAN_CHECK_ENV) $(SEG512_FLOORPLAN_ENV) \
	  MACRO_LEFS="$(foreach m,$(SEG512_MEMORIES) RM_IHPSG13_1P_256x64_c2_bm_bist,$(SRAM_LEF)/$(m).lef)" \
	  DEF=$(COMPACT_DIR)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(SEG512_DIR)/compact_in_slot.log 2>&1
	grep "FAIL area" $(SEG512_DIR)/compact_in_slot.log

# sign-off and own checks
SEG512_CHECK_VARS = CHECK_DIR=$(BUILD)/checks_seg512 CHECK_CONFIG=signoff/$(TOP)_seg512.toml \
  CHECK_DEF=$(SEG512_DIR)/final/$(FLOW_DESIGN).def CHECK_NETLIST=$(SEG512_DIR)/final/$(FLOW_DESIGN).v \
  CHECK_GDS=$(SEG512_DIR)/final/$(FLOW_DESIGN).gds CHECK_UTILIZATION=65 \
  CHECK_MEMORIES="$(SEG512_MEMORIES)" CHECK_RTL="$(SEG512_RTL)"
seg512-own-checks:
	$(MAKE) own-checks spare-reach $(SEG512_CHECK_VARS)

signoff-seg512:
	$(SIGNOFF) run signoff/$(TOP)_seg512.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_seg512
	$(MAKE) seg512-own-checks
	$(MAKE) model-check sdc-compare FLOW_MEMORIES="$(SEG512_MEMORIES)" MODEL_CHECK_VIEWS=$(SEG512_DIR)/views \
	  MODEL_CHECK_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_seg512 MODEL_CHECK_OUT=$(BUILD)/checks_seg512/model_check

# layout picture and congestion map
seg512-pictures: seg512
	$(MAKE) congestion-map $(SEG512_VARS)
	convert $(SEG512_DIR)/reports/final.png -resize 720x -colors 64 -strip doc/layout_seg512.png
	convert $(SEG512_DIR)/reports/congestion.png -resize 720x -strip doc/congestion_seg512.png

# regions of the specification's two-bank floorplan (die coordinates, um)
SEG512_REGIONS = middle 10.08 212.68 1546.31 655.28 east 1546.31 212.68 1839.84 1428.84 \
  rob_upper 60.34 1187.81 1546.31 1288.98 rob_lower 60.34 802.25 1546.31 903.42 \
  west_table 10.08 11.34 249.50 212.68 west 10.08 655.28 60.34 1428.84 gap 773.17 655.28 833.48 1428.84
seg512-regions:
	$(MAKE) floorplan-regions REGIONS_DEF=$(SEG512_DIR)/final/$(FLOW_DESIGN).def REGIONS="$(SEG512_REGIONS)" \
	  FLOW_MEMORIES="$(SEG512_MEMORIES)"
