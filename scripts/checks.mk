CHECK_DIR ?= build/checks
SIGNOFF ?= signoff
CHECK_DEF ?= build/flow/final/roe.def
CHECK_NETLIST ?= build/flow/final/roe.v
CHECK_GDS ?= build/flow/final/roe.gds
CHECK_CONFIG ?= signoff/roe.toml
CHECK_FUNC_SDC ?= constraints/roe_func.sdc
CHECK_SPEF ?= $(dir $(CHECK_DEF))roe.spef
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MEMORIES ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
# the layout's planned utilization (empty: the base's, in the clock report)
CHECK_UTILIZATION ?=
CHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/checks.mk

.PHONY: own-checks own-checks-fail idle-power idle-power-fails scan-shift x-after-reset clock-gating clock-report no-topmetal2 \
  check-inputs-present clock-power clock-power-fails spare-reach spare-reach-fails

own-checks: scan-shift x-after-reset clock-gating clock-report no-topmetal2 idle-power clock-power

# idle against full-load power
idle-power: check-inputs-present
	python3 scripts/idle_power.py $(CHECK_DIR)/power --config $(CHECK_CONFIG)

# must fail with busy as idle
idle-power-fails: check-inputs-present
	! python3 scripts/idle_power.py $(CHECK_DIR)/power_bad --idle-window busy --config $(CHECK_CONFIG)

# clock network power, from the per-instance table of a power run of the sign-off's own
CHECK_CLOCK_POWER_MW ?= 6.0
define check_clock_power
	@mkdir -p $(3)
	$(SIGNOFF) run $(2) --only power --out $(3)/run > $(3)/run.log 2>&1 || { tail -5 $(3)/run.log; false; }
	python3 scripts/clock_power.py $(1) $(3)/run/power/instances.tsv --limit-mw $(CHECK_CLOCK_POWER_MW) \
	  --out $(3)/groups.txt > $(3)/clock_power.log || { cat $(3)/clock_power.log; false; }
	cat $(3)/clock_power.log
endef

clock-power: check-inputs-present
	$(call check_clock_power,$(CHECK_NETLIST),$(CHECK_CONFIG),$(CHECK_DIR)/clock_power)

# must fail on the release 1.0 layout, rebuilt from commit 71f0dd3
CHECK_OLD_COMMIT = 71f0dd3
CHECK_OLD = $(CHECK_DIR)/release-1.0
clock-power-fails:
	rm -rf $(CHECK_OLD)
	mkdir -p $(CHECK_OLD)/tree
	git archive $(CHECK_OLD_COMMIT) | tar -x -C $(CHECK_OLD)/tree
	$(MAKE) -C $(CHECK_OLD)/tree final > $(CHECK_OLD)/flow.log 2>&1 || { tail -5 $(CHECK_OLD)/flow.log; false; }
	cd $(CHECK_OLD)/tree && $(SIGNOFF) run signoff/roe.toml --only power --out ../run > ../run.log 2>&1 \
	  || { tail -5 $(CHECK_OLD)/run.log; false; }
	! python3 scripts/clock_power.py $(CHECK_OLD)/tree/build/flow/final/roe.v $(CHECK_OLD)/run/power/instances.tsv \
	  --limit-mw $(CHECK_CLOCK_POWER_MW) > $(CHECK_OLD)/clock_power.log
	cat $(CHECK_OLD)/clock_power.log
	grep -q "^clock_power: FAIL clock network" $(CHECK_OLD)/clock_power.log

# spare cells within reach of every standard cell on the final layout (base revision);
# must fail with the spares stripped
spare-reach: check-inputs-present
	python3 scripts/spare_reach.py $(CHECK_DEF) $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef 100
spare-reach-fails: check-inputs-present
	@mkdir -p $(CHECK_BAD)
	python3 scripts/strip_spares.py $(CHECK_DEF) $(CHECK_BAD)/no_spares.def > /dev/null
	! python3 scripts/spare_reach.py $(CHECK_BAD)/no_spares.def $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef 100 \
	  > $(CHECK_BAD)/spare_reach.log
	grep "^spare_reach: FAIL" $(CHECK_BAD)/spare_reach.log

# a missing layout fails here rather than starting a flow stage
check-inputs-present:
	@for file in $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_GDS); do \
	  test -f $$file || { echo "own checks: FAIL missing $$file"; exit 1; }; \
	done

# simulation models
CHECK_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach memory,$(CHECK_MEMORIES),$(CHECK_KIT)/sg13g2_sram/verilog/$(memory).v)

# scan shift
define check_scan_shift
	@mkdir -p $(CHECK_DIR)/$(2)
	python3 scripts/scan_chains.py $(1) $(CHECK_DIR)/$(2)/lengths.f | tee $(CHECK_DIR)/$(2)/chains.log
	printf '%s\n' $(CHECK_MODELS) $(1) scripts/scan_shift_tb.sv > $(CHECK_DIR)/$(2)/files.f
	cat $(CHECK_DIR)/$(2)/lengths.f >> $(CHECK_DIR)/$(2)/files.f
	$(call check_simulate_netlist,$(CHECK_DIR)/$(2)/files.f,roe_scan_shift_tb,$(CHECK_DIR)/$(2)/sim.log) \
	  || { tail -12 $(CHECK_DIR)/$(2)/sim.log; false; }
	cat $(CHECK_DIR)/$(2)/sim.log
	grep -q "^SCAN SHIFT PASS" $(CHECK_DIR)/$(2)/sim.log
endef

scan-shift: check-inputs-present
	$(call check_scan_shift,$(CHECK_NETLIST),scan)

# X after reset
define check_x_after_reset
	@mkdir -p $(CHECK_DIR)/x
	printf '%s\n' $(CHECK_MODELS) $(2) scripts/x_after_reset_tb.sv > $(CHECK_DIR)/x/$(1).f
	$(call check_simulate_$(3),$(CHECK_DIR)/x/$(1).f,roe_x_after_reset_tb,$(CHECK_DIR)/x/$(1).log) \
	  || { tail -12 $(CHECK_DIR)/x/$(1).log; false; }
	grep "^X AFTER RESET PASS" $(CHECK_DIR)/x/$(1).log | sed 's/^/$(1): /'
endef

x-after-reset: check-inputs-present
	$(call check_x_after_reset,rtl,$(CHECK_RTL),rtl)
	$(call check_x_after_reset,netlist,$(CHECK_NETLIST),netlist)

clock-gating: check-inputs-present
	@mkdir -p $(CHECK_DIR)
	python3 scripts/clock_gating.py $(CHECK_NETLIST) > $(CHECK_DIR)/clock_gating.txt \
	  || { tail -3 $(CHECK_DIR)/clock_gating.txt; false; }
	tail -1 $(CHECK_DIR)/clock_gating.txt

# clock report corners
CHECK_CORNER_slow = slow_1p08V_125C
CHECK_CORNER_fast = fast_1p32V_m40C
CHECK_SRAM_CORNER_slow = slow_1p08V_125C
CHECK_SRAM_CORNER_fast = fast_1p32V_m55C

define check_clock_report
	@mkdir -p $(CHECK_DIR)/clock
	DEF=$(1) SPEF=$(CHECK_SPEF) UTILIZATION_TARGET=$(CHECK_UTILIZATION) MODE=$(2) CORNER=$(3) SDC=$(if $(filter func,$(2)),$(CHECK_FUNC_SDC),constraints/roe_$(2).sdc) \
	  TECH_LEF=$(CHECK_PLATFORM)/lef/sg13g2_tech.lef CELL_LEF=$(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	  MACRO_LEFS="$(foreach memory,$(CHECK_MEMORIES),$(CHECK_KIT)/sg13g2_sram/lef/$(memory).lef)" \
	  LIBS="$(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CHECK_CORNER_$(3)).lib \
	    $(foreach memory,$(CHECK_MEMORIES),$(CHECK_KIT)/sg13g2_sram/lib/$(memory)_$(CHECK_SRAM_CORNER_$(3)).lib)" \
	  PLATFORM_DIR=$(CHECK_PLATFORM) OUT=$(CHECK_DIR)/clock/$(2)_$(3).txt \
	  openroad -no_splash -exit -threads 4 scripts/clock_report.tcl > $(CHECK_DIR)/clock/$(2)_$(3).log 2>&1 \
	  || { tail -3 $(CHECK_DIR)/clock/$(2)_$(3).log; false; }
	grep "^clock_report: PASS" $(CHECK_DIR)/clock/$(2)_$(3).log
endef

clock-report: check-inputs-present
	$(call check_clock_report,$(CHECK_DEF),func,slow)
	$(call check_clock_report,$(CHECK_DEF),func,fast)
	$(call check_clock_report,$(CHECK_DEF),shift,slow)
	$(call check_clock_report,$(CHECK_DEF),shift,fast)
	@echo "clock_report: PASS utilization, skew and latency written to $(CHECK_DIR)/clock"

no-topmetal2: check-inputs-present
	GDS=$(CHECK_GDS) LAYER_MAP=$(CHECK_PLATFORM)/sg13g2.map python3 scripts/no_topmetal2.py

# negative checks
CHECK_BAD = $(CHECK_DIR)/bad

own-checks-fail: check-inputs-present idle-power-fails clock-power-fails model-check-fails mask-diff-fails spare-reach-fails
	python3 scripts/bad_inputs.py $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_BAD)
	! $(MAKE) -f scripts/checks.mk --no-print-directory scan-shift CHECK_NETLIST=$(CHECK_BAD)/scan_enable_cut.v \
	  CHECK_DIR=$(CHECK_BAD) > $(CHECK_BAD)/scan_shift.log 2>&1
	grep "SCAN SHIFT FAIL" $(CHECK_BAD)/scan_shift.log
	! python3 scripts/scan_chains.py $(CHECK_BAD)/scan_gate_tied.v > $(CHECK_BAD)/scan_chains.log
	grep "scan_chains: FAIL" $(CHECK_BAD)/scan_chains.log
	! $(MAKE) -f scripts/checks.mk --no-print-directory x-after-reset CHECK_NETLIST=$(CHECK_BAD)/out_valid_cut.v \
	  CHECK_DIR=$(CHECK_BAD) > $(CHECK_BAD)/x_after_reset.log 2>&1
	grep "X AFTER RESET FAIL" $(CHECK_BAD)/x_after_reset.log
	! python3 scripts/clock_gating.py $(CHECK_BAD)/ungated.v > $(CHECK_BAD)/clock_gating.log
	grep "clock_gating: FAIL" $(CHECK_BAD)/clock_gating.log
	! $(MAKE) -f scripts/checks.mk --no-print-directory clock-report CHECK_DEF=$(CHECK_BAD)/dense.def \
	  CHECK_SPEF=$(CHECK_SPEF) CHECK_DIR=$(CHECK_BAD) > $(CHECK_BAD)/clock_report.log 2>&1
	grep "clock_report: FAIL .* utilization" $(CHECK_BAD)/clock/func_slow.log
	! GDS=$(CHECK_BAD)/topmetal2.gds LAYER_MAP=$(CHECK_PLATFORM)/sg13g2.map \
	  python3 scripts/no_topmetal2.py > $(CHECK_BAD)/no_topmetal2.log
	grep "no_topmetal2: FAIL" $(CHECK_BAD)/no_topmetal2.log
	@echo "own checks: every check failed on its broken input"
