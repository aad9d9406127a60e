FLOW_DIR ?= build/flow
FLOW_DESIGN ?= roe
# a derivative with RTL of its own names its design file
FLOW_DESIGN_JSON ?= design.json
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN_JSON)"))["files"]))')
# the layout closes at 160 MHz; the 137.5 MHz grade's constraints serve its
# sign-off, the revisions and the hand-off views
FLOW_SDC ?= constraints/roe_160_func.sdc
GRADE_SDC ?= constraints/roe_func.sdc
FAST_SDC ?= constraints/roe_160_func.sdc
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_MEMORIES ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
# a derivative layout is built from the base's netlist in a folder of its own,
# with a floorplan settings file of its own
FLOW_SYNTH_DIR ?= $(FLOW_DIR)
FLOORPLAN_SETTINGS ?=

include tools/tools.mk

# standard cells timed with the platform's Liberty, as the sign-off times them
# (the kit's newer release differs by up to 15 ps a cell); the memories' views
# are the kit's, equal in timing to the platform's
flow_cells = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_$(1).lib

FLOW_ENV = \
  DESIGN_NAME=$(FLOW_DESIGN) \
  PLATFORM_DIR=$(FLOW_PLATFORM) \
  TECH_LEF=$(FLOW_PLATFORM)/lef/sg13g2_tech.lef \
  SC_LEF=$(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/lef/$(m).lef)" \
  LIB_FILES="$(call flow_cells,slow_1p08V_125C) $(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)" \
  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_ebufn_* sg13g2_einvn_*" \
  NETLIST=$(FLOW_SYNTH_DIR)/synth/$(FLOW_DESIGN).v \
  FLOORPLAN_SETTINGS=$(FLOORPLAN_SETTINGS) \
  SDC_FILE=$(FLOW_SDC) \
  RESULTS_DIR=$(FLOW_DIR) \
  REPORTS_DIR=$(FLOW_DIR)/reports

# stages rerun on changed input content, not dates
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan pdn place flow-force
flow-force:

synth: $(FLOW_SYNTH_DIR)/synth/$(FLOW_DESIGN).v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb

# one synthesis: a derivative's folder reads the base's netlist
ifeq ($(FLOW_SYNTH_DIR),$(FLOW_DIR))
$(FLOW_DIR)/synth.sha256: flow-force $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl tools/tools.mk
	$(flow_stamp)
$(FLOW_DIR)/synth/$(FLOW_DESIGN).v: $(FLOW_DIR)/synth.sha256
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(FLOW_SDC) $(FLOW_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
endif

$(FLOW_DIR)/floorplan.sha256: flow-force $(FLOW_SYNTH_DIR)/synth/$(FLOW_DESIGN).v $(FLOW_SDC) flow/floorplan.tcl flow/scan.tcl $(FLOORPLAN_SETTINGS)
	$(flow_stamp)
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	$(FLOW_ENV) $(PLACE_ROUTE) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; false)

$(FLOW_DIR)/pdn.sha256: flow-force $(FLOW_DIR)/floorplan.odb flow/pdn.tcl
	$(flow_stamp)
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sha256
	$(FLOW_ENV) $(PLACE_ROUTE) flow/pdn.tcl > $(FLOW_DIR)/pdn.log 2>&1 || (tail -20 $(FLOW_DIR)/pdn.log; false)

$(FLOW_DIR)/place.sha256: flow-force $(FLOW_DIR)/pdn.odb $(FLOW_SDC) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/parasitics.tcl $(FLOORPLAN_SETTINGS)
	$(flow_stamp)
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sha256
	$(FLOW_ENV) $(PLACE_ROUTE) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || (tail -20 $(FLOW_DIR)/place.log; false)

# DEF and netlist side outputs
$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.odb ;
$(FLOW_DIR)/pdn.def: $(FLOW_DIR)/pdn.odb ;
$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.odb ;
$(FLOW_DIR)/place.v: $(FLOW_DIR)/place.odb ;

# clock tree, route, final
FLOW_CORNER_ENV = \
  SLOW_LIB_FILES="$(call flow_cells,slow_1p08V_125C) $(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)" \
  FAST_LIB_FILES="$(call flow_cells,fast_1p32V_m40C) $(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)" \
  TYP_LIB_FILES="$(call flow_cells,typ_1p20V_25C) $(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)" \
  CTS_EXTRA_ARGS="$(PLACE_ROUTE_CTS_ARGS)"

.PHONY: cts route final
cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts.sha256: flow-force $(FLOW_DIR)/place.odb $(FLOW_SDC) flow/cts.tcl flow/spares.tcl flow/report.tcl flow/parasitics.tcl tools/tools.mk $(FLOORPLAN_SETTINGS)
	$(flow_stamp)
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sha256
	$(FLOW_ENV) $(FLOW_CORNER_ENV) $(PLACE_ROUTE) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/cts.log; false)
$(FLOW_DIR)/cts.def: $(FLOW_DIR)/cts.odb ;

route: $(FLOW_DIR)/route.odb

$(FLOW_DIR)/route.sha256: flow-force $(FLOW_DIR)/cts.odb $(FLOW_SDC) flow/route.tcl flow/spares.tcl flow/report.tcl flow/parasitics.tcl $(FLOORPLAN_SETTINGS)
	$(flow_stamp)
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.sha256
	$(FLOW_ENV) $(FLOW_CORNER_ENV) $(PLACE_ROUTE) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || (tail -20 $(FLOW_DIR)/route.log; false)
$(FLOW_DIR)/route.def: $(FLOW_DIR)/route.odb ;

final: $(FLOW_DIR)/final/$(FLOW_DESIGN).gds $(FLOW_DIR)/reports/final.png

# the shift mode's hold is repaired on the routed database before the final
# stage; a layout that names no second mode's constraints skips the stage
FLOW_HOLD_SDC ?= constraints/roe_shift.sdc
FLOW_ROUTED = $(if $(FLOW_HOLD_SDC),$(FLOW_DIR)/route_hold.odb,$(FLOW_DIR)/route.odb)

$(FLOW_DIR)/hold.sha256: flow-force $(FLOW_DIR)/route.odb $(FLOW_HOLD_SDC) flow/hold.tcl flow/report.tcl flow/parasitics.tcl tools/tools.mk $(FLOORPLAN_SETTINGS)
	$(flow_stamp)
$(FLOW_DIR)/route_hold.odb: $(FLOW_DIR)/hold.sha256
	$(FLOW_ENV) $(FLOW_CORNER_ENV) SDC_FILE=$(FLOW_HOLD_SDC) HOLD_EXTRA_ARGS="$(PLACE_ROUTE_HOLD_ARGS)" $(PLACE_ROUTE) flow/hold.tcl > $(FLOW_DIR)/hold.log 2>&1 || (tail -20 $(FLOW_DIR)/hold.log; false)

$(FLOW_DIR)/final.sha256: flow-force $(FLOW_ROUTED) $(FLOW_SDC) flow/final.tcl flow/report.tcl flow/parasitics.tcl
	$(flow_stamp)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sha256
	$(FLOW_ENV) $(FLOW_CORNER_ENV) ROUTED_DB=$(FLOW_ROUTED) $(PLACE_ROUTE) flow/final.tcl > $(FLOW_DIR)/final.log 2>&1 || (tail -20 $(FLOW_DIR)/final.log; false)
$(FLOW_DIR)/final/$(FLOW_DESIGN).def $(FLOW_DIR)/final/$(FLOW_DESIGN).v: $(FLOW_DIR)/final.odb ;

# GDS merge
FLOW_GDS = $(FLOW_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/gds/$(m).gds)
$(FLOW_DIR)/final/$(FLOW_DESIGN).gds: $(FLOW_DIR)/final/$(FLOW_DESIGN).def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ \
	  -rd tech_file=$(FLOW_PLATFORM)/sg13g2.lyt -rd map_file=$(FLOW_PLATFORM)/sg13g2.map \
	  -rd lef_files="$(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/lef/$(m).lef)" \
	  -rd gds_files="$(FLOW_GDS)" > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; false)

$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/final/$(FLOW_DESIGN).def flow/image.tcl
	$(FLOW_ENV) DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 || (tail -20 $(FLOW_DIR)/image.log; false)
$(FLOW_DIR)/final/$(FLOW_DESIGN).spef: $(FLOW_DIR)/final.odb ;

# hand-off views
VIEWS_SOURCE ?= $(FLOW_DIR)
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_SDC ?= $(GRADE_SDC)
# the timing views and plain SDC of a grade are named after it
VIEWS_NAME ?= $(FLOW_DESIGN)
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_GRADE_LOGS = $(VIEWS_LOGS)/$(VIEWS_NAME)
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# the memories' fast corner is characterized at -55 C
VIEWS_MEMORY_slow_1p08V_125C = slow_1p08V_125C
VIEWS_MEMORY_typ_1p20V_25C = typ_1p20V_25C
VIEWS_MEMORY_fast_1p32V_m40C = fast_1p32V_m55C
# capacitance scaled per corner, as in the sign-off's parasitics
VIEWS_CAP_slow_1p08V_125C = 1.12
VIEWS_CAP_typ_1p20V_25C = 1
VIEWS_CAP_fast_1p32V_m40C = 0.88
views_spef = $(VIEWS_DIR)/corners/$(FLOW_DESIGN)_$(1).spef
# the sign-off times the standard cells with the platform's Liberty, whose
# tables differ from the kit's newer release by up to 15 ps a cell
views_libs = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/lib/$(m)_$(VIEWS_MEMORY_$(1)).lib)
VIEWS_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/lef/$(m).lef)
VIEWS_TARGET ?= views
VIEWS_ENV = DESIGN_NAME=$(FLOW_DESIGN) VIEWS_NAME=$(VIEWS_NAME) VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_DIR=$(VIEWS_DIR) VIEWS_LOGS=$(VIEWS_LOGS) \
  VIEWS_TARGET=$(VIEWS_TARGET) VIEWS_CORNERS="$(VIEWS_CORNERS)"
VIEWS = $(addprefix $(VIEWS_DIR)/$(FLOW_DESIGN),.lef .v .spef .gds) \
  $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME),.sdc $(foreach c,$(VIEWS_CORNERS),_$(c).lib))
# committed views
VIEWS_COMMITTED = $(FLOW_DESIGN).lef $(FLOW_DESIGN).sdc $(foreach c,$(VIEWS_CORNERS),$(FLOW_DESIGN)_$(c).lib)
VIEWS_COMMITTED_160 = $(FLOW_DESIGN)_160.sdc $(foreach c,$(VIEWS_CORNERS),$(FLOW_DESIGN)_160_$(c).lib)

.PHONY: views views-160
views: $(VIEWS_GRADE_LOGS)/check.log $(VIEWS_GRADE_LOGS)/sdc_check.log $(VIEWS_GRADE_LOGS)/sdc_check_fails.log

# the 160 MHz grade's views of the same layout
views-160:
	$(MAKE) views VIEWS_NAME=$(FLOW_DESIGN)_160 VIEWS_SDC=$(FAST_SDC) VIEWS_TARGET=views-160

$(VIEWS_GRADE_LOGS)/check.log: $(VIEWS) flow/views.tcl
	@mkdir -p $(@D)
	$(VIEWS_ENV) VIEWS_STEP=check sta -no_splash -exit flow/views.tcl > $@.new 2>&1 \
	  || (tail -20 $@.new; false)
	mv $@.new $@
	grep "^views:" $(VIEWS_LOGS)/abstract.log $(VIEWS_GRADE_LOGS)/sdc.log $@

$(VIEWS_DIR)/$(FLOW_DESIGN).lef: $(VIEWS_SOURCE)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEWS_STEP=abstract $(PLACE_ROUTE) flow/views.tcl > $(VIEWS_LOGS)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_LOGS)/abstract.log; rm -f $@; false)

# same extraction tool and rules as the sign-off, because the router's own
# extraction moves the port timing by up to 65 ps
$(VIEWS_DIR)/$(FLOW_DESIGN).spef: $(VIEWS_SOURCE)/final/$(FLOW_DESIGN).def flow/views.tcl
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEWS_STEP=extract VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_RULES=$(VIEWS_RULES) \
	  openroad -no_splash -threads 4 -exit flow/views.tcl > $(VIEWS_LOGS)/extract.log 2>&1 \
	  || (tail -20 $(VIEWS_LOGS)/extract.log; rm -f $@; false)
	grep -q '^\*C_UNIT 1 PF$$' $@ || (rm $@; false)

# plain SDC, all corners loaded
$(VIEWS_DIR)/corners/$(FLOW_DESIGN)_%.spef: $(VIEWS_DIR)/$(FLOW_DESIGN).spef
	@mkdir -p $(@D)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(VIEWS_CAP_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(VIEWS_CAP_$*) PF$$' $@ || (rm $@; false)

$(VIEWS_DIR)/$(VIEWS_NAME).sdc: $(VIEWS_SDC) $(VIEWS_SOURCE)/final.odb $(foreach c,$(VIEWS_CORNERS),$(call views_spef,$(c))) flow/views.tcl
	@mkdir -p $(VIEWS_GRADE_LOGS)
	$(VIEWS_ENV) VIEWS_STEP=sdc VIEWS_SDC=$(VIEWS_SDC) $(foreach c,$(VIEWS_CORNERS),LIB_FILES_$(c)="$(call views_libs,$(c))") \
	  $(PLACE_ROUTE) flow/views.tcl > $(VIEWS_GRADE_LOGS)/sdc.log 2>&1 || (tail -20 $(VIEWS_GRADE_LOGS)/sdc.log; rm -f $@; false)

# hand-off SDC in a plain timer
views_sdc_check = $(VIEWS_ENV) VIEWS_STEP=sdc_check VIEWS_SDC_FILE=$(1) VIEWS_CORNER=slow_1p08V_125C \
  LIB_FILES="$(call views_libs,slow_1p08V_125C)" sta -no_splash -exit flow/views.tcl > $(2) 2>&1 \
  && ! grep -E "^(Warning|Error)" $(2)
$(VIEWS_GRADE_LOGS)/sdc_check.log: $(VIEWS_DIR)/$(VIEWS_NAME).sdc $(addprefix $(VIEWS_DIR)/$(FLOW_DESIGN),.v .spef) flow/views.tcl
	@mkdir -p $(@D)
	$(call views_sdc_check,$<,$@.new) || (tail -20 $@.new; false)
	mv $@.new $@
	grep "^views:" $@

# must fail on the source constraints
$(VIEWS_GRADE_LOGS)/sdc_check_fails.log: $(VIEWS_SDC) $(addprefix $(VIEWS_DIR)/$(FLOW_DESIGN),.v .spef) flow/views.tcl
	@mkdir -p $(VIEWS_GRADE_LOGS)/bad
	grep -v '^set_driving_cell' $< > $(VIEWS_GRADE_LOGS)/bad/$(FLOW_DESIGN).sdc
	! ($(call views_sdc_check,$(VIEWS_GRADE_LOGS)/bad/$(FLOW_DESIGN).sdc,$@.new))
	grep "^views: FAIL .*unknown command" $@.new
	mv $@.new $@

$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEWS_SOURCE)/final.odb $(call views_spef,%) \
  $(VIEWS_DIR)/$(VIEWS_NAME).sdc flow/views.tcl $(PLACE_ROUTE_MODEL_HOOK)
	@mkdir -p $(VIEWS_GRADE_LOGS)
	$(VIEWS_ENV) VIEWS_STEP=model VIEWS_CORNER=$* LIB_FILES="$(call views_libs,$*)" VIEWS_HOOK=$(PLACE_ROUTE_MODEL_HOOK) \
	  $(PLACE_ROUTE) flow/views.tcl > $(VIEWS_GRADE_LOGS)/model_$*.log 2>&1 || (tail -20 $(VIEWS_GRADE_LOGS)/model_$*.log; false)

$(addprefix $(VIEWS_DIR)/$(FLOW_DESIGN),.v .gds): $(VIEWS_DIR)/%: $(VIEWS_SOURCE)/final/%
	@mkdir -p $(@D)
	cp $< $@

# clock network power of the placed tree, typical corner; workload activity
# where a sign-off run has left it
TREE_ACTIVITY ?= build/signoff/$(FLOW_DESIGN)/activity/activity.tcl
.PHONY: tree-power
tree-power: $(FLOW_DIR)/cts.odb flow/tree_power.tcl
	$(FLOW_ENV) ACTIVITY=$(TREE_ACTIVITY) TYP_LIB_FILE=$(call flow_cells,typ_1p20V_25C) \
	  TYP_MACRO_LIB_FILES="$(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)" \
	  $(PLACE_ROUTE) flow/tree_power.tcl > $(FLOW_DIR)/tree_power.log 2>&1 || (tail -20 $(FLOW_DIR)/tree_power.log; false)
	tail -1 $(FLOW_DIR)/reports/tree_power.txt

# global-route congestion map of the placed tree, as the route stage sees it
.PHONY: congestion-map
congestion-map: $(FLOW_DIR)/reports/congestion.png
$(FLOW_DIR)/reports/congestion.png: $(FLOW_DIR)/cts.odb flow/congestion.tcl scripts/congestion_map.py
	$(FLOW_ENV) CONGESTION_TABLE=$(FLOW_DIR)/reports/congestion.tsv $(PLACE_ROUTE) flow/congestion.tcl \
	  > $(FLOW_DIR)/congestion.log 2>&1 || (tail -20 $(FLOW_DIR)/congestion.log; false)
	python3 scripts/congestion_map.py $(FLOW_DIR)/reports/congestion.tsv --image $@ | tee $(FLOW_DIR)/reports/congestion.txt
