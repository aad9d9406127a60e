SIM_DIR ?= build/sim
SIM_DESIGN ?= design.json
SIM_PLUSARGS ?=
SIM_TOP = $(shell python3 scripts/bench_runs.py $(SIM_DESIGN) top)
SIM_TIMESCALE = $(shell python3 scripts/bench_runs.py $(SIM_DESIGN) timescale)
SIM_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = $(SIM_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SIM_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/sg13g2_slgcp_1.v

.PHONY: sim
sim:
	rm -rf $(SIM_DIR) && mkdir -p $(SIM_DIR)
	python3 scripts/bench_runs.py $(SIM_DESIGN) runs > $(SIM_DIR)/runs.txt
	python3 scripts/bench_runs.py $(SIM_DESIGN) inc | sed 's/^/-I/' > $(SIM_DIR)/files.f
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) >> $(SIM_DIR)/files.f
	python3 scripts/bench_runs.py $(SIM_DESIGN) files >> $(SIM_DIR)/files.f
	@failed=0; \
	while read -r name plusargs; do \
	  $(SIMULATE) --threads 4 --timescale $(SIM_TIMESCALE) -f $(SIM_DIR)/files.f --top $(SIM_TOP) \
	    $(SIM_PLUSARGS) $$plusargs > $(SIM_DIR)/$$name.log 2>&1; \
	  python3 scripts/bench_runs.py result $(SIM_DIR)/$$name.log $$? || failed=1; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed

# unit benches: $(call SIM_UNIT,FILE_LIST,TOP,PLUSARGS,LOG), with the kit's
# SRAM models in their functional form
SIM_UNIT = $(SIMULATE) +define+FUNCTIONAL --threads 1 --timescale 1ns/1ps -f $(1) --top $(2) $(3) > $(4) 2>&1
