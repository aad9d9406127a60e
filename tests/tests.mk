# segment table of the two-macro derivative, unit bench
SEG512_UNIT_DIR ?= build/unit_seg512
SEG512_UNIT_TOP = segtab_banks_tb
SEG512_UNIT_RUNS = test=edges test=window test=burst test=arbitration \
  test=random+seed=1 test=random+seed=2 test=random+seed=3

SEG512_UNIT_TABLE ?= rtl/seg512/roe_segtab.sv
SEG512_UNIT_FILES = rtl/roe_clock_gate.sv tb/sg13g2_slgcp_1.v \
  $(SIM_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  rtl/seg512/roe_sram_sp512x64.sv $(SEG512_UNIT_TABLE) tests/segtab_banks_tb.sv

# the base's four-bank table, on which the bench must fail
SEG512_UNIT_BASE_FILES = rtl/roe_clock_gate.sv tb/sg13g2_slgcp_1.v \
  $(SIM_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  rtl/roe_sram_sp256x64.sv rtl/roe_segtab.sv tests/segtab_banks_tb.sv

# $(call seg512_unit_runs,FOLDER,FILES): one log per run, named after its
# plusargs, and the simulator's exit status beside it
define seg512_unit_runs
rm -rf $(1) && mkdir -p $(1)
printf '%s\n' $(2) > $(1)/files.f
for run in $(SEG512_UNIT_RUNS); do \
  log=$(1)/$$(echo $$run | tr + ,).log; \
  $(call SIM_UNIT,$(1)/files.f,$(SEG512_UNIT_TOP),+$$(echo $$run | sed 's/+/ +/g'),$$log); \
  echo $$? > $${log%.log}.status; \
done
endef

.PHONY: seg512-unit seg512-unit-fails
seg512-unit:
	$(call seg512_unit_runs,$(SEG512_UNIT_DIR)/two_banks,$(SEG512_UNIT_FILES))
	@failed=0; \
	for log in $(SEG512_UNIT_DIR)/two_banks/*.log; do \
	  python3 scripts/bench_runs.py result $$log $$(cat $${log%.log}.status) || failed=1; \
	done; \
	exit $$failed

seg512-unit-fails:
	$(call seg512_unit_runs,$(SEG512_UNIT_DIR)/four_banks,$(SEG512_UNIT_BASE_FILES))
	@missed=0; \
	for log in $(SEG512_UNIT_DIR)/four_banks/*.log; do \
	  verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	  case "$$verdict" in \
	    "BENCH FAIL"*) echo "$$(basename $$log .log): fails on the four-bank table as it must ($$verdict)" ;; \
	    *) echo "$$(basename $$log .log): NOT FAILED on the four-bank table ($${verdict:-no bench verdict})"; missed=1 ;; \
	  esac; \
	done; \
	exit $$missed
