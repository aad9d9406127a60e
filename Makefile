SHELL := /bin/bash
TOP := roe
BUILD := build

# build folder or cache link
ifneq ($(shell test -L $(BUILD) && test ! -e $(BUILD) && echo dangling),)
$(error $(BUILD) is a link to a missing folder: remove it or create its target)
endif
$(shell mkdir -p $(BUILD))

include flow/flow.mk
include flow/compact.mk
include flow/seg512.mk
include tests/tests.mk
include eco/eco.mk
include eco/meco.mk
include model/murphi/model.mk
include scripts/checks.mk
include scripts/model_check.mk

SIGNOFF := signoff
SIGNOFF_OUT := $(BUILD)/signoff
PLATFORM_LEF := $(FLOW_PLATFORM)/lef
SRAM_LEF := $(FLOW_KIT)/sg13g2_sram/lef

.PHONY: $(SIGNOFF_RUNS) floorplan-regions constraints-check constraints-check-fails own-checks-160 layout-picture ci ci-steps bench-signoff early floorplan-check floorplan-check-fails floorplan-check-spares-fails signoff docs-check clean

# landing checks
CI_STEPS := docs-check constraints-check constraints-check-fails bench-signoff regs-unit regs-unit-fails regs-unit-misses regs-unit-misses-fails place equiv early floorplan-check floorplan-check-fails floorplan-check-spares-fails \
  compact-place compact-equiv compact-early compact-floorplan-check compact-floorplan-check-fails \
  seg512-unit seg512-unit-fails seg512-unit-mutants seg512-unit-mutants-fails seg512-bench-signoff seg512-place seg512-equiv seg512-early seg512-floorplan-check \
  seg512-floorplan-check-fails
ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# full sign-off, both grades of the base, the two revisions and the two
# derivatives, each followed by its own checks; releases add
# SIGNOFF_FLAGS=--release. Four run side by side: six took more than the
# build machine's 47 GB, and one was killed.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_RUNS := signoff-seg512 signoff-compact signoff-base signoff-160 signoff-eco signoff-meco
signoff: final eco meco views views-160 eco-views meco-views compact-views seg512-views
	$(MAKE) -j$(SIGNOFF_JOBS) $(SIGNOFF_RUNS)

signoff-base:
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)
	$(MAKE) own-checks spare-reach
	$(MAKE) model-check sdc-compare

# while the fast grade has a row in tb/pending it is released open, and the
# release bars allow nothing open
SIGNOFF_160_FLAGS = $(if $(shell grep -s '^$(TOP)_160:' tb/pending),$(filter-out --release,$(SIGNOFF_FLAGS)),$(SIGNOFF_FLAGS))
signoff-160:
	$(SIGNOFF) run signoff/$(TOP)_160.toml $(SIGNOFF_160_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_160
	$(MAKE) own-checks-160
	$(MAKE) model-check sdc-compare MODEL_CHECK_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_160 MODEL_CHECK_SDC=$(FAST_SDC) \
	  MODEL_CHECK_DESIGN=$(TOP)_160 MODEL_CHECK_OUT=build/checks_160/model_check

signoff-eco:
	$(SIGNOFF) run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_eco
	$(MAKE) eco-own-checks
	$(MAKE) model-check sdc-compare MODEL_CHECK_VIEWS=$(ECO_DIR)/views MODEL_CHECK_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_eco \
	  MODEL_CHECK_SDC=$(ECO_SDC) MODEL_CHECK_OUT=build/checks_eco/model_check

signoff-meco:
	$(SIGNOFF) run signoff/$(TOP)_meco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_meco
	$(MAKE) meco-own-checks
	$(MAKE) model-check sdc-compare MODEL_CHECK_VIEWS=$(MECO_DIR)/views MODEL_CHECK_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_meco \
	  MODEL_CHECK_OUT=build/checks_meco/model_check

# the 160 MHz grade's own checks on the base layout; its clock network bound
# is the 137.5 MHz grade's 6.0 mW at the same energy per cycle
own-checks-160:
	$(MAKE) own-checks CHECK_DIR=build/checks_160 CHECK_CONFIG=signoff/$(TOP)_160.toml CHECK_FUNC_SDC=$(FAST_SDC) \
	  CHECK_CLOCK_POWER_MW=6.98

# committed hand-off views
.PHONY: views-update
views-update: views views-160 eco-views meco-views compact-views seg512-views
	mkdir -p views/$(TOP) views/$(TOP)_eco views/$(TOP)_meco views/$(TOP)_compact views/$(TOP)_seg512
	cp $(addprefix $(FLOW_DIR)/views/,$(VIEWS_COMMITTED) $(VIEWS_COMMITTED_160)) views/$(TOP)/
	cp $(addprefix $(ECO_DIR)/views/,$(VIEWS_COMMITTED)) views/$(TOP)_eco/
	cp $(addprefix $(MECO_DIR)/views/,$(VIEWS_COMMITTED)) views/$(TOP)_meco/
	cp $(addprefix $(COMPACT_DIR)/views/,$(VIEWS_COMMITTED)) views/$(TOP)_compact/
	cp $(addprefix $(SEG512_DIR)/views/,$(VIEWS_COMMITTED)) views/$(TOP)_seg512/

# README pictures
layout-picture: $(FLOW_DIR)/reports/final.png $(FLOW_DIR)/reports/spares.png
	convert $< -resize 720x -colors 64 -strip doc/layout.png
	convert $(FLOW_DIR)/reports/spares.png -resize 720x -colors 64 -strip doc/spares.png

$(FLOW_DIR)/reports/spares.png: $(FLOW_DIR)/final/$(FLOW_DESIGN).def flow/spares_image.tcl
	$(FLOW_ENV) DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/spares_image.tcl \
	  > $(FLOW_DIR)/spares_image.log 2>&1 || (tail -20 $(FLOW_DIR)/spares_image.log; false)

# the grade constraints against their template, and once against a changed one
constraints-check:
	python3 scripts/grade_sdc.py --check

constraints-check-fails:
	@mkdir -p $(BUILD)/constraints
	sed 's/-max @AXI@/-max @SEG@/' constraints/roe_func.sdc.in > $(BUILD)/constraints/changed.sdc.in
	! python3 scripts/grade_sdc.py --check --template $(BUILD)/constraints/changed.sdc.in

docs-check:
	for file in doc/*.rst runs/*.rst tools/README.rst; do python3 -m docutils --halt=2 $$file /dev/null || exit 1; done

bench-signoff:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci

early: $(FLOW_DIR)/place.def
	$(SIGNOFF) run signoff/$(TOP).toml --early $(FLOW_DIR)/place.def --out $(SIGNOFF_OUT)/early

FLOORPLAN_CHECK_ENV = \
  TECH_LEF=$(PLATFORM_LEF)/sg13g2_tech.lef \
  CELL_LEF=$(PLATFORM_LEF)/sg13g2_stdcell.lef \
  MACRO_LEFS="$(foreach m,$(FLOW_MEMORIES),$(SRAM_LEF)/$(m).lef)" \
  FLOW_DIR=flow

floorplan-check: $(FLOW_DIR)/place.def
	$(FLOORPLAN_CHECK_ENV) DEF=$< openroad -no_splash -exit scripts/check_floorplan.tcl

# must fail on misplaced pins
floorplan-check-fails: $(FLOW_DIR)/place.def
	python3 scripts/misplace_pins.py $< $(FLOW_DIR)/bad_pins.def
	! $(FLOORPLAN_CHECK_ENV) DEF=$(FLOW_DIR)/bad_pins.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/bad_pins.log 2>&1
	grep -q "FAIL pin_sides" $(FLOW_DIR)/bad_pins.log

# must fail without spare cells
floorplan-check-spares-fails: $(FLOW_DIR)/place.def
	python3 scripts/strip_spares.py $< $(FLOW_DIR)/no_spares.def
	! $(FLOORPLAN_CHECK_ENV) DEF=$(FLOW_DIR)/no_spares.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/no_spares.log 2>&1
	grep -q "FAIL spares" $(FLOW_DIR)/no_spares.log

clean:
	rm -rf $(BUILD)/*

# standard-cell area by unit and by region of a layout
REGIONS_DEF ?= $(FLOW_DIR)/final/$(FLOW_DESIGN).def
floorplan-regions:
	$(FLOORPLAN_CHECK_ENV) DEF=$(REGIONS_DEF) REGIONS="$(REGIONS)" openroad -no_splash -exit scripts/floorplan_regions.tcl
