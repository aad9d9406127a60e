include tools/tools.mk

FLOW_DIR ?= build/flow
FLOW_DESIGN ?= roe
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC ?= constraints/roe_func.sdc
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_MEMORIES ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

FLOW_ENV = \
  DESIGN_NAME=$(FLOW_DESIGN) \
  PLATFORM_DIR=$(FLOW_PLATFORM) \
  TECH_LEF=$(FLOW_PLATFORM)/lef/sg13g2_tech.lef \
  SC_LEF=$(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/lef/$(m).lef)" \
  LIB_FILES="$(FLOW_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)" \
  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_ebufn_* sg13g2_einvn_*" \
  NETLIST=$(FLOW_DIR)/synth/$(FLOW_DESIGN).v \
  SDC_FILE=$(FLOW_SDC) \
  RESULTS_DIR=$(FLOW_DIR) \
  REPORTS_DIR=$(FLOW_DIR)/reports

# a stage reruns when the content of its inputs changes, not their dates
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan pdn place flow-force
flow-force:

synth: $(FLOW_DIR)/synth/$(FLOW_DESIGN).v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb

$(FLOW_DIR)/synth.sha256: flow-force $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl tools/tools.mk
	$(flow_stamp)
$(FLOW_DIR)/synth/$(FLOW_DESIGN).v: $(FLOW_DIR)/synth.sha256
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(FLOW_SDC) $(FLOW_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)

$(FLOW_DIR)/floorplan.sha256: flow-force $(FLOW_DIR)/synth/$(FLOW_DESIGN).v $(FLOW_SDC) flow/floorplan.tcl flow/scan.tcl
	$(flow_stamp)
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	$(FLOW_ENV) $(PLACE_ROUTE) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; false)

$(FLOW_DIR)/pdn.sha256: flow-force $(FLOW_DIR)/floorplan.odb flow/pdn.tcl
	$(flow_stamp)
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sha256
	$(FLOW_ENV) $(PLACE_ROUTE) flow/pdn.tcl > $(FLOW_DIR)/pdn.log 2>&1 || (tail -20 $(FLOW_DIR)/pdn.log; false)

$(FLOW_DIR)/place.sha256: flow-force $(FLOW_DIR)/pdn.odb $(FLOW_SDC) flow/place.tcl flow/scan.tcl
	$(flow_stamp)
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sha256
	$(FLOW_ENV) $(PLACE_ROUTE) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || (tail -20 $(FLOW_DIR)/place.log; false)

# each stage also writes a DEF for readers that take no database
$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.odb ;
$(FLOW_DIR)/pdn.def: $(FLOW_DIR)/pdn.odb ;
$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.odb ;
