# segment table of the two-macro derivative, unit bench
SEG512_UNIT_DIR ?= build/unit_seg512
SEG512_UNIT_TOP = segtab_banks_tb
SEG512_UNIT_RUNS = test=edges test=window test=burst test=arbitration test=reset \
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

# mutants of the derivative's table and SRAM wrapper, each killed by a run or
# listed with its reason in tests/seg512_survivors.txt
SEG512_UNIT_JOBS ?= 4
SEG512_UNIT_RUN_LIMIT ?= 30
SEG512_UNIT_MUTANTS = $(SEG512_UNIT_DIR)/mutants

# each folder of SEG512_UNIT_FOLDERS holds one mutated source under its own
# name, which takes the place of the committed one. Runs stop at the first
# that fails, and a run that outlives SEG512_UNIT_RUN_LIMIT seconds is stopped
# with status 124 or 137.
.PHONY: seg512-unit-mutant seg512-unit-mutants seg512-unit-mutants-fails
seg512-unit-mutant:
	@for folder in $(SEG512_UNIT_FOLDERS); do \
	  for file in $(SEG512_UNIT_FILES); do \
	    if [ -e $$folder/$$(basename $$file) ]; then echo $$folder/$$(basename $$file); else echo $$file; fi; \
	  done > $$folder/files.f; \
	  printf '%s\n' $(SEG512_UNIT_RUNS) > $$folder/runs.txt; \
	  for run in $(SEG512_UNIT_RUNS); do \
	    log=$$folder/$$(echo $$run | tr + ,).log; \
	    timeout --foreground -k 5 $(SEG512_UNIT_RUN_LIMIT) $(call SIM_UNIT,$$folder/files.f,$(SEG512_UNIT_TOP),+$$(echo $$run | sed 's/+/ +/g'),$$log); \
	    echo $$? > $${log%.log}.status; \
	    [ "$$(cat $${log%.log}.status) $$(grep '^BENCH ' $$log | tail -n 1)" = "0 BENCH PASS" ] || break; \
	  done; \
	done

seg512-unit-mutants:
	python3 scripts/unit_mutants.py --jobs $(SEG512_UNIT_JOBS) --out $(SEG512_UNIT_MUTANTS) \
	  --survivors tests/seg512_survivors.txt

# $(call seg512_mutants_expect,NAME,MESSAGE,OPTIONS): the check must fail with
# MESSAGE and report no other problem
SEG512_UNIT_FAILS = $(SEG512_UNIT_DIR)/mutants_fails
define seg512_mutants_expect
python3 scripts/unit_mutants.py --jobs $(SEG512_UNIT_JOBS) --out $(SEG512_UNIT_FAILS)/$(1) $(3) \
  > $(SEG512_UNIT_FAILS)/$(1).txt 2>&1; \
status=$$?; \
found=$$(grep -c -e '$(2)' $(SEG512_UNIT_FAILS)/$(1).txt); \
others=$$(grep '^unit_mutants: ' $(SEG512_UNIT_FAILS)/$(1).txt | grep -v -e '$(2)' -e '^unit_mutants: FAIL, ' | wc -l); \
if [ $$status -ne 0 ] && [ $$found -gt 0 ] && [ $$others -eq 0 ]; then \
  echo "$(1): fails as it must, $$found x '$(2)'"; \
else \
  echo "$(1): NOT FAILED for its reason (exit status $$status, $$found x '$(2)', $$others other problems), see $(SEG512_UNIT_FAILS)/$(1).txt"; \
  missed=1; \
fi
endef

seg512-unit-mutants-fails:
	@rm -rf $(SEG512_UNIT_FAILS) && mkdir -p $(SEG512_UNIT_FAILS)
	@: > $(SEG512_UNIT_FAILS)/no_survivors.txt
	@killed=$$(python3 scripts/unit_mutants.py --list | awk '/ !rst_n -> rst_n$$/ {print $$1; exit}'); \
	cat tests/seg512_survivors.txt > $(SEG512_UNIT_FAILS)/stale_survivors.txt; \
	echo "$$killed always in reset" >> $(SEG512_UNIT_FAILS)/stale_survivors.txt; \
	listed=$$(awk '!/^#/ && NF {print $$1}' tests/seg512_survivors.txt); \
	missed=0; \
	$(call seg512_mutants_expect,empty_list,survivor not listed,--only $$listed --survivors $(SEG512_UNIT_FAILS)/no_survivors.txt); \
	$(call seg512_mutants_expect,stale_list,listed survivor killed,--only $$killed --survivors $(SEG512_UNIT_FAILS)/stale_survivors.txt); \
	$(call seg512_mutants_expect,one_test,survivor not listed,--runs test=arbitration); \
	$(call seg512_mutants_expect,bench_broken,the unmutated table does not pass,--runs test=none); \
	$(call seg512_mutants_expect,time_limit,time limit of 6 s reached,--limit 6); \
	exit $$missed

# register block, every STATUS read against the core's state, unit bench with
# a synchronizer model that takes a change one edge late at random
REGS_UNIT_DIR ?= build/unit_regs
REGS_UNIT_TOP = regs_status_tb
REGS_UNIT_RUNS = seed=1 seed=2 seed=3
REGS_UNIT_MODELS = rtl/roe_clock_gate.sv tb/sg13g2_slgcp_1.v tests/regs_sync_model.sv
REGS_UNIT_FILES = $(REGS_UNIT_MODELS) rtl/roe_regs.sv tests/regs_status_tb.sv

# the block with one synchronizer per status bit, on which the bench must fail
REGS_UNIT_SEPARATE_FILES = +define+REGS_SEPARATE_SYNC $(REGS_UNIT_MODELS) tests/regs_separate_sync.sv \
  tests/regs_status_tb.sv

# $(call regs_unit_runs,FOLDER,FILES)
define regs_unit_runs
rm -rf $(1) && mkdir -p $(1)
printf '%s\n' $(2) > $(1)/files.f
for run in $(REGS_UNIT_RUNS); do \
  $(call SIM_UNIT,$(1)/files.f,$(REGS_UNIT_TOP),+$$run,$(1)/$$run.log); \
  echo $$? > $(1)/$$run.status; \
done
endef

# runs that fail on the present block, each with exactly the rules that
# tests/regs_misses.txt lists for it; the check must fail where a listed run passes
REGS_UNIT_MISSES = tests/regs_misses.txt
REGS_UNIT_MISS_RUNS = $(sort $(shell grep -v '^\#' $(REGS_UNIT_MISSES) | cut -f1))

# $(call regs_unit_miss_runs,FOLDER,RUNS): plusargs joined by commas in the run's name
define regs_unit_miss_runs
rm -rf $(1) && mkdir -p $(1)
printf '%s\n' $(REGS_UNIT_FILES) > $(1)/files.f
for run in $(2); do \
  $(call SIM_UNIT,$(1)/files.f,$(REGS_UNIT_TOP),+$$(echo $$run | sed 's/,/ +/g'),$(1)/$$run.log); \
done
endef

.PHONY: regs-unit regs-unit-fails regs-unit-misses regs-unit-misses-fails
regs-unit-misses:
	$(call regs_unit_miss_runs,$(REGS_UNIT_DIR)/misses,$(REGS_UNIT_MISS_RUNS))
	python3 scripts/unit_misses.py $(REGS_UNIT_MISSES) $(REGS_UNIT_DIR)/misses

regs-unit-misses-fails:
	$(call regs_unit_miss_runs,$(REGS_UNIT_DIR)/misses_bad,seed=1)
	printf 'seed=1\tBUSY or a flag read 1 after a core reset, before a new START\n' \
	  > $(REGS_UNIT_DIR)/misses_bad/list.txt
	! python3 scripts/unit_misses.py $(REGS_UNIT_DIR)/misses_bad/list.txt $(REGS_UNIT_DIR)/misses_bad
regs-unit:
	$(call regs_unit_runs,$(REGS_UNIT_DIR)/snapshot,$(REGS_UNIT_FILES))
	@failed=0; \
	for log in $(REGS_UNIT_DIR)/snapshot/*.log; do \
	  python3 scripts/bench_runs.py result $$log $$(cat $${log%.log}.status) || failed=1; \
	done; \
	exit $$failed

regs-unit-fails:
	$(call regs_unit_runs,$(REGS_UNIT_DIR)/separate_sync,$(REGS_UNIT_SEPARATE_FILES))
	@missed=0; \
	both_low=0; \
	for log in $(REGS_UNIT_DIR)/separate_sync/*.log; do \
	  verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	  found=$$(grep -c 'CHECK FAILED.*BUSY 0 with DONE 0' $$log); \
	  both_low=$$((both_low + found)); \
	  case "$$verdict" in \
	    "BENCH FAIL"*) echo "$$(basename $$log .log): fails with one synchronizer per bit as it must ($$verdict, $$found x BUSY 0 with DONE 0 printed)" ;; \
	    *) echo "$$(basename $$log .log): NOT FAILED with one synchronizer per bit ($${verdict:-no bench verdict})"; missed=1 ;; \
	  esac; \
	done; \
	if [ $$both_low -eq 0 ]; then echo "no run read BUSY 0 with DONE 0"; missed=1; fi; \
	exit $$missed
