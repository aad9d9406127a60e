SHELL := /bin/bash
TOP := roe
BUILD := build

# a plain build folder where none exists; a link to a cache folder is optional
# and made by hand
ifneq ($(shell test -L $(BUILD) && test ! -e $(BUILD) && echo dangling),)
$(error $(BUILD) is a link to a missing folder: remove it or create its target)
endif
$(shell mkdir -p $(BUILD))

include flow/flow.mk
include eco/eco.mk
include model/murphi/model.mk
include scripts/checks.mk

SIGNOFF := signoff
SIGNOFF_OUT := $(BUILD)/signoff
PLATFORM_LEF := $(FLOW_PLATFORM)/lef
SRAM_LEF := $(FLOW_KIT)/sg13g2_sram/lef

.PHONY: layout-picture ci ci-steps bench-signoff early floorplan-check floorplan-check-fails signoff docs-check clean

# the checks that run on every landing
CI_STEPS := docs-check bench-signoff place equiv early floorplan-check floorplan-check-fails
ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# the whole sign-off from a clean build: every check of the command, then the
# project's own checks on the same layout, then the output-pin revision
# (the release run adds SIGNOFF_FLAGS=--release)
SIGNOFF_FLAGS ?=
signoff: final eco views eco-views
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)
	$(MAKE) own-checks
	$(SIGNOFF) run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_eco
	$(MAKE) eco-own-checks

# the committed hand-off views: abstract, timing models and plain SDC of each
# revision, copied from the views just built
.PHONY: views-update
views-update: views eco-views
	mkdir -p views/$(TOP) views/$(TOP)_eco
	cp $(addprefix $(FLOW_DIR)/views/,$(VIEWS_COMMITTED)) views/$(TOP)/
	cp $(addprefix $(ECO_DIR)/views/,$(VIEWS_COMMITTED)) views/$(TOP)_eco/

# the README's picture, made from the routed layout's picture
layout-picture: $(FLOW_DIR)/reports/final.png
	convert $< -resize 720x -colors 64 -strip doc/layout.png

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

# the floorplan check must fail on a layout whose pins are off their edges
floorplan-check-fails: $(FLOW_DIR)/place.def
	python3 scripts/misplace_pins.py $< $(FLOW_DIR)/bad_pins.def
	! $(FLOORPLAN_CHECK_ENV) DEF=$(FLOW_DIR)/bad_pins.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/bad_pins.log 2>&1
	grep -q "FAIL pin_sides" $(FLOW_DIR)/bad_pins.log

clean:
	rm -rf $(BUILD)/*
