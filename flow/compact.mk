# compact derivative: the base's netlist laid out again in a smaller slot, in a
# build folder of its own, closed at 137.5 MHz
COMPACT_DIR ?= $(BUILD)/compact
COMPACT_SDC ?= constraints/roe_func.sdc
COMPACT_SETTINGS ?= flow/compact.tcl
COMPACT_VARS = FLOW_DIR=$(COMPACT_DIR) FLOW_SYNTH_DIR=$(FLOW_DIR) FLOW_SDC=$(COMPACT_SDC) \
  GRADE_SDC=$(COMPACT_SDC) FLOORPLAN_SETTINGS=$(COMPACT_SETTINGS) FLOW_HOLD_SDC=constraints/roe_shift.sdc

.PHONY: compact-pictures signoff-compact compact-regions compact-floorplan-check-fails compact compact-place compact-views compact-own-checks compact-floorplan-check compact-early compact-equiv
compact: synth
	$(MAKE) final $(COMPACT_VARS)

compact-place: synth
	$(MAKE) place $(COMPACT_VARS)

compact-views: compact
	$(MAKE) views $(COMPACT_VARS) VIEWS_TARGET=compact-views

# CI: placement, early sign-off on its DEF, equivalence of its placed netlist
# and the floorplan check, which must fail on the base's placement (too wide)
COMPACT_SLOT = 1850 1480
COMPACT_FLOORPLAN_ENV = FLOORPLAN_SLOT="$(COMPACT_SLOT)" FLOORPLAN_UTILIZATION="58 70" FLOORPLAN_GROUPS="0.85 0.1"
compact-early: compact-place
	$(SIGNOFF) run signoff/$(TOP)_compact.toml --early $(COMPACT_DIR)/place.def --out $(SIGNOFF_OUT)/early_compact

compact-equiv: compact-place
	$(MAKE) equiv EQUIV_DIR=$(BUILD)/equiv_compact EQUIV_NETLIST=$(COMPACT_DIR)/place.v

compact-floorplan-check: compact-place
	$(FLOORPLAN_CHECK_ENV) $(COMPACT_FLOORPLAN_ENV) DEF=$(COMPACT_DIR)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl

compact-floorplan-check-fails: compact-place place
	! $(FLOORPLAN_CHECK_ENV) $(COMPACT_FLOORPLAN_ENV) DEF=$(FLOW_DIR)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(COMPACT_DIR)/base_in_slot.log 2>&1
	grep "FAIL slot" $(COMPACT_DIR)/base_in_slot.log

# sign-off and own checks
COMPACT_CHECK_VARS = CHECK_DIR=$(BUILD)/checks_compact CHECK_CONFIG=signoff/$(TOP)_compact.toml \
  CHECK_DEF=$(COMPACT_DIR)/final/$(FLOW_DESIGN).def CHECK_NETLIST=$(COMPACT_DIR)/final/$(FLOW_DESIGN).v \
  CHECK_GDS=$(COMPACT_DIR)/final/$(FLOW_DESIGN).gds CHECK_UTILIZATION=65
compact-own-checks:
	$(MAKE) own-checks spare-reach $(COMPACT_CHECK_VARS)

signoff-compact:
	$(SIGNOFF) run signoff/$(TOP)_compact.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_compact
	$(MAKE) compact-own-checks
	$(MAKE) model-check sdc-compare MODEL_CHECK_VIEWS=$(COMPACT_DIR)/views MODEL_CHECK_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_compact \
	  MODEL_CHECK_OUT=$(BUILD)/checks_compact/model_check

# regions of the specification's compact floorplan (die coordinates, um)
COMPACT_REGIONS = middle 10.08 359.36 1526.15 693.08 east 1526.15 359.36 1839.84 1466.64 \
  rob_upper 60.34 1225.61 1526.15 1326.78 rob_lower 60.34 840.05 1526.15 941.22 \
  table 249.50 130.12 1839.84 230.58 west_table 10.08 11.34 249.50 359.36 \
  west 10.08 693.08 60.34 1466.64 gap 773.17 693.08 813.32 1466.64
compact-regions:
	$(MAKE) floorplan-regions REGIONS_DEF=$(COMPACT_DIR)/final/$(FLOW_DESIGN).def REGIONS="$(COMPACT_REGIONS)"

# layout picture and congestion map
compact-pictures: compact
	$(MAKE) congestion-map $(COMPACT_VARS)
	convert $(COMPACT_DIR)/reports/final.png -resize 720x -colors 64 -strip doc/layout_compact.png
	convert $(COMPACT_DIR)/reports/congestion.png -resize 720x -strip doc/congestion_compact.png
