MECO_DIR ?= build/meco
MECO_SRC = $(MECO_DIR)/src
MECO_PATCH = eco/stopped.patch
MECO_COPIES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  doc/interface.rst design.json
MECO_RTL = $(addprefix $(MECO_SRC)/,$(FLOW_RTL))

.PHONY: meco meco-src meco-views meco-own-checks
meco: $(MECO_DIR)/final/$(FLOW_DESIGN).gds $(MECO_DIR)/reports/final.png
meco-src: $(MECO_SRC)/design.json

# patched copies of the sources; the design description names them
$(MECO_SRC)/design.json: $(MECO_PATCH) $(MECO_COPIES) scripts/patched_design.py
	rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)
	tar -cf - $(MECO_COPIES) | tar -xf - -C $(MECO_SRC)
	patch -s -d $(MECO_SRC) -p1 --no-backup-if-mismatch < $(MECO_PATCH)
	python3 scripts/patched_design.py $(MECO_SRC)/design.json $(MECO_SRC)
$(MECO_RTL): $(MECO_SRC)/design.json ;

# the patched RTL, synthesized alone, for the equivalence of the revision
$(MECO_DIR)/synth.sha256: flow-force $(MECO_RTL) $(FLOW_SDC) tools/synth.tcl tools/tools.mk
	$(flow_stamp)
$(MECO_DIR)/synth/$(FLOW_DESIGN).v: $(MECO_DIR)/synth.sha256
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(FLOW_SDC) $(MECO_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)

# the change made with spare cells on the routed base
$(MECO_DIR)/meco.sha256: flow-force $(FLOW_DIR)/final.odb $(FLOW_SDC) eco/metal_fix.tcl flow/report.tcl flow/parasitics.tcl
	$(flow_stamp)
$(MECO_DIR)/final.odb: $(MECO_DIR)/meco.sha256 $(MECO_DIR)/synth/$(FLOW_DESIGN).v
	@mkdir -p $(MECO_DIR)/reports
	$(FLOW_ENV) $(FLOW_CORNER_ENV) BASE_DIR=$(FLOW_DIR) RESULTS_DIR=$(MECO_DIR) REPORTS_DIR=$(MECO_DIR)/reports \
	  $(PLACE_ROUTE) eco/metal_fix.tcl > $(MECO_DIR)/meco.log 2>&1 || (tail -20 $(MECO_DIR)/meco.log; false)
$(MECO_DIR)/final/$(FLOW_DESIGN).def $(MECO_DIR)/final/$(FLOW_DESIGN).v $(MECO_DIR)/final/$(FLOW_DESIGN).spef: \
  $(MECO_DIR)/final.odb ;

$(MECO_DIR)/final/$(FLOW_DESIGN).gds: $(MECO_DIR)/final/$(FLOW_DESIGN).def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ \
	  -rd tech_file=$(FLOW_PLATFORM)/sg13g2.lyt -rd map_file=$(FLOW_PLATFORM)/sg13g2.map \
	  -rd lef_files="$(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach m,$(FLOW_MEMORIES),$(FLOW_KIT)/sg13g2_sram/lef/$(m).lef)" \
	  -rd gds_files="$(FLOW_GDS)" > $(MECO_DIR)/gds.log 2>&1 || (tail -20 $(MECO_DIR)/gds.log; false)

$(MECO_DIR)/reports/final.png: $(MECO_DIR)/final/$(FLOW_DESIGN).def flow/image.tcl
	@mkdir -p $(@D)
	$(FLOW_ENV) DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(MECO_DIR)/image.log 2>&1 \
	  || (tail -20 $(MECO_DIR)/image.log; false)

# frozen base layout
$(MECO_DIR)/start.def: $(FLOW_DIR)/final/$(FLOW_DESIGN).def
	@mkdir -p $(@D)
	cp $< $@
meco: $(MECO_DIR)/start.def

# revision views
meco-views: $(MECO_DIR)/final/$(FLOW_DESIGN).gds
	$(MAKE) views VIEWS_SOURCE=$(MECO_DIR) VIEWS_DIR=$(MECO_DIR)/views VIEWS_SDC=$(GRADE_SDC) VIEWS_TARGET=meco-views

# own checks on the revision, the patched RTL for the X check, and the masks against the base
meco-own-checks: $(MECO_DIR)/final/$(FLOW_DESIGN).gds $(MECO_SRC)/design.json
	$(MAKE) own-checks CHECK_DIR=build/checks_meco CHECK_CONFIG=signoff/$(FLOW_DESIGN)_meco.toml \
	  CHECK_DEF=$(MECO_DIR)/final/$(FLOW_DESIGN).def CHECK_NETLIST=$(MECO_DIR)/final/$(FLOW_DESIGN).v \
	  CHECK_GDS=$(MECO_DIR)/final/$(FLOW_DESIGN).gds CHECK_RTL="$(MECO_RTL)"
	$(MAKE) mask-diff

# layer-by-layer comparison with the base; must fail on the output-pin revision, whose cells moved
.PHONY: mask-diff mask-diff-fails
mask-diff: $(MECO_DIR)/final/$(FLOW_DESIGN).gds $(FLOW_DIR)/final/$(FLOW_DESIGN).gds
	@mkdir -p build/checks_meco
	python3 scripts/mask_diff.py $(FLOW_DIR)/final/$(FLOW_DESIGN).gds $< $(FLOW_PLATFORM)/sg13g2.map \
	  build/checks_meco/mask_diff.txt | tail -2
mask-diff-fails: $(ECO_DIR)/final/$(FLOW_DESIGN).gds $(FLOW_DIR)/final/$(FLOW_DESIGN).gds
	@mkdir -p build/checks_meco
	! python3 scripts/mask_diff.py $(FLOW_DIR)/final/$(FLOW_DESIGN).gds $< $(FLOW_PLATFORM)/sg13g2.map \
	  build/checks_meco/mask_diff_bad.txt > build/checks_meco/mask_diff_bad.log
	tail -1 build/checks_meco/mask_diff_bad.log | grep "^mask_diff: FAIL cells changed"

# the frozen table's new clock sinks and the crossing's source, from the revision's report
.PHONY: meco-config-update
meco-config-update: $(MECO_DIR)/final.odb
	python3 scripts/meco_config.py signoff/$(FLOW_DESIGN)_meco.toml $(MECO_DIR)/reports/metal_fix_registers.txt
