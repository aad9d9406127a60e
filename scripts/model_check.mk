MODEL_CHECK_VIEWS ?= build/flow/views
MODEL_CHECK_SIGNOFF ?= build/signoff/roe
MODEL_CHECK_SDC ?= constraints/roe_func.sdc
MODEL_CHECK_OUT ?= build/checks/model_check
MODEL_CHECK_DESIGN ?= roe
MODEL_CHECK_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# the model writer's own offset and the port drivers, at most 16 ps together (integration notes)
MODEL_CHECK_TOLERANCE_PS ?= 20

ifndef PLACE_ROUTE
include tools/tools.mk
endif

# the sign-off's timer on both sides: OpenROAD reads the layout, OpenSTA the
# model (OpenROAD's read_verilog wants a technology); the layout tool's timer
# takes inputs of a gate that carry one signal as switching together and puts
# the hold slack from the inputs up to 44 ps below the sign-off's (Tools notes)
MODEL_CHECK_LAYOUT_TIMER ?= openroad -no_splash -no_init -threads 4 -exit
MODEL_CHECK_MODEL_TIMER ?= sta -no_splash -exit

.PHONY: model-check model-check-fails sdc-compare

# one corner: $(1) corner, $(2) model, $(3) folder, $(4) corner of the layout.
# OpenSTA adds an input driver's delay to the port's wires, not to the port, so
# the port's own arrival is read with no driver: the layout with the SDC's
# drivers gives the port slews (drivers_*.tsv), and both sides are timed from
# the ports with those slews as ramps
define model_check_corner
	@mkdir -p $(3)
	MODEL_CHECK_SIDE=layout MODEL_CHECK_CORNER=$(4) MODEL_CHECK_SIGNOFF=$(MODEL_CHECK_SIGNOFF) \
	  MODEL_CHECK_SDC=$(MODEL_CHECK_SDC) MODEL_CHECK_ROWS=$(3)/drivers_$(1).tsv \
	  $(MODEL_CHECK_LAYOUT_TIMER) scripts/model_check.tcl > $(3)/drivers_$(1).log 2>&1 || { tail -5 $(3)/drivers_$(1).log; false; }
	MODEL_CHECK_SIDE=layout MODEL_CHECK_DRIVE=ramp MODEL_CHECK_CORNER=$(4) MODEL_CHECK_SIGNOFF=$(MODEL_CHECK_SIGNOFF) \
	  MODEL_CHECK_SDC=$(MODEL_CHECK_SDC) MODEL_CHECK_SLEWS=$(3)/drivers_$(1).tsv MODEL_CHECK_ROWS=$(3)/layout_$(1).tsv \
	  $(MODEL_CHECK_LAYOUT_TIMER) scripts/model_check.tcl > $(3)/layout_$(1).log 2>&1 || { tail -5 $(3)/layout_$(1).log; false; }
	MODEL_CHECK_SIDE=model MODEL_CHECK_CORNER=$(4) MODEL_CHECK_SIGNOFF=$(MODEL_CHECK_SIGNOFF) \
	  MODEL_CHECK_SDC=$(MODEL_CHECK_SDC) MODEL_CHECK_MODEL=$(2) MODEL_CHECK_SLEWS=$(3)/drivers_$(1).tsv \
	  MODEL_CHECK_ROWS=$(3)/model_$(1).tsv \
	  $(MODEL_CHECK_MODEL_TIMER) scripts/model_check.tcl > $(3)/model_$(1).log 2>&1 || { tail -5 $(3)/model_$(1).log; false; }
endef

model-check-corner-%:
	$(call model_check_corner,$*,$(MODEL_CHECK_VIEWS)/$(MODEL_CHECK_DESIGN)_$*.lib,$(MODEL_CHECK_OUT),$*)

model-check: $(addprefix model-check-corner-,$(MODEL_CHECK_CORNERS))
	python3 scripts/model_check.py $(MODEL_CHECK_OUT) --corners $(MODEL_CHECK_CORNERS) \
	  --tolerance-ps $(MODEL_CHECK_TOLERANCE_PS) --table $(MODEL_CHECK_OUT)/table.tsv | tee $(MODEL_CHECK_OUT)/model_check.log
	tail -1 $(MODEL_CHECK_OUT)/model_check.log | grep -q "^model_check: PASS"

# must fail with the fast model against the slow layout
MODEL_CHECK_BAD = $(MODEL_CHECK_OUT)/bad
model-check-fails:
	$(call model_check_corner,slow_1p08V_125C,$(MODEL_CHECK_VIEWS)/$(MODEL_CHECK_DESIGN)_fast_1p32V_m40C.lib,$(MODEL_CHECK_BAD),slow_1p08V_125C)
	! python3 scripts/model_check.py $(MODEL_CHECK_BAD) --corners slow_1p08V_125C \
	  --tolerance-ps $(MODEL_CHECK_TOLERANCE_PS) --table $(MODEL_CHECK_BAD)/table.tsv > $(MODEL_CHECK_BAD)/model_check.log
	head -1 $(MODEL_CHECK_BAD)/model_check.log
	tail -1 $(MODEL_CHECK_BAD)/model_check.log
	tail -1 $(MODEL_CHECK_BAD)/model_check.log | grep -q "^model_check: FAIL"

# hand-off SDC against the block's own, one corner a session
sdc_compare_run = SDC_COMPARE_CORNER=$(1) SDC_COMPARE_SIGNOFF=$(MODEL_CHECK_SIGNOFF) SDC_COMPARE_SDC=$(2) \
  SDC_COMPARE_LABEL=$(3) SDC_COMPARE_OUT=$(MODEL_CHECK_OUT)/sdc/$(1)_$(3).tsv \
  $(PLACE_ROUTE) scripts/sdc_compare.tcl > $(MODEL_CHECK_OUT)/sdc/$(1)_$(3).log 2>&1 \
  || { tail -5 $(MODEL_CHECK_OUT)/sdc/$(1)_$(3).log; false; }

sdc-compare-corner-%:
	@mkdir -p $(MODEL_CHECK_OUT)/sdc
	$(call sdc_compare_run,$*,$(MODEL_CHECK_VIEWS)/$(MODEL_CHECK_DESIGN).sdc,hand-off)
	$(call sdc_compare_run,$*,$(MODEL_CHECK_SDC),own)

sdc-compare: $(addprefix sdc-compare-corner-,$(MODEL_CHECK_CORNERS))
	@{ printf 'corner\tsetup_handoff_ns\tsetup_own_ns\thold_handoff_ns\thold_own_ns\n'; \
	  for corner in $(MODEL_CHECK_CORNERS); do \
	    paste $(MODEL_CHECK_OUT)/sdc/$${corner}_hand-off.tsv $(MODEL_CHECK_OUT)/sdc/$${corner}_own.tsv \
	      | awk -F'\t' -v OFS='\t' '{ print $$1, $$3, $$7, $$4, $$8 }'; \
	  done; } > $(MODEL_CHECK_OUT)/sdc_compare.tsv
	column -t $(MODEL_CHECK_OUT)/sdc_compare.tsv
