ECO_DIR ?= build/eco
ECO_SDC ?= constraints/roe_eco_func.sdc

.PHONY: eco eco-views eco-own-checks
eco: $(ECO_DIR)/final/$(FLOW_DESIGN).gds $(ECO_DIR)/reports/final.png

# frozen base layout
$(ECO_DIR)/start.def: $(FLOW_DIR)/final/$(FLOW_DESIGN).def
	@mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/eco.sha256: flow-force $(FLOW_DIR)/final.odb $(ECO_SDC) eco/pins.tcl flow/report.tcl flow/parasitics.tcl
	$(flow_stamp)
$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.sha256 $(ECO_DIR)/start.def
	$(FLOW_ENV) $(FLOW_CORNER_ENV) BASE_DIR=$(FLOW_DIR) SDC_FILE=$(ECO_SDC) RESULTS_DIR=$(ECO_DIR) \
	  REPORTS_DIR=$(ECO_DIR)/reports HOLD_EXTRA_ARGS="$(PLACE_ROUTE_HOLD_ARGS)" $(PLACE_ROUTE) eco/pins.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/eco.log; false)
$(ECO_DIR)/final/$(FLOW_DESIGN).def $(ECO_DIR)/final/$(FLOW_DESIGN).v $(ECO_DIR)/final/$(FLOW_DESIGN).spef: \
  $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final/$(FLOW_DESIGN).gds: $(ECO_DIR)/final/$(FLOW_DESIGN).def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ \
	  -rd tech_file=$(FLOW_PLATFORM)/sg13g2.lyt -rd map_file=$(FLOW_PLATFORM)/sg13g2.map \
	  -rd lef_files="$(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/lef/$(m).lef)" \
	  -rd gds_files="$(FLOW_GDS)" > $(ECO_DIR)/gds.log 2>&1 || (tail -20 $(ECO_DIR)/gds.log; false)

$(ECO_DIR)/reports/final.png: $(ECO_DIR)/final/$(FLOW_DESIGN).def flow/image.tcl
	@mkdir -p $(@D)
	$(FLOW_ENV) DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(ECO_DIR)/image.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/image.log; false)

# revision views
eco-views: $(ECO_DIR)/final/$(FLOW_DESIGN).gds
	$(MAKE) views VIEWS_SOURCE=$(ECO_DIR) VIEWS_DIR=$(ECO_DIR)/views VIEWS_SDC=$(ECO_SDC) VIEWS_TARGET=eco-views

# own checks on the revision
eco-own-checks: $(ECO_DIR)/final/$(FLOW_DESIGN).gds
	$(MAKE) own-checks CHECK_DIR=build/checks_eco CHECK_CONFIG=signoff/$(FLOW_DESIGN)_eco.toml \
	  CHECK_DEF=$(ECO_DIR)/final/$(FLOW_DESIGN).def CHECK_NETLIST=$(ECO_DIR)/final/$(FLOW_DESIGN).v \
	  CHECK_GDS=$(ECO_DIR)/final/$(FLOW_DESIGN).gds

# the [frozen] table's moved base cells, from the revision's report
.PHONY: eco-frozen-update
eco-frozen-update: $(ECO_DIR)/final.odb
	python3 scripts/frozen_except.py signoff/$(FLOW_DESIGN)_eco.toml $(ECO_DIR)/reports/eco_moved_cells.txt
