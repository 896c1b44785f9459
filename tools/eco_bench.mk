# the patched bench of ECO 2 in the simulator, on the patched copies in $(ECO_SRC)
ECO_BENCH_DIR ?= $(ECO_DIR)/bench
ECO_BENCH_FILES := hmb_bench_pkg.sv hmb_host.sv hmb_model.sv orrville_hmb_tb.sv
POPPY_ECO_BENCH := poppy sim --threads 1 --timescale 1ns/1ps -I$(ECO_SRC)/tb

# file list of a run folder, taken from the patched copies when the recipe runs
eco_bench_files = printf '%s\n' $(addprefix $(ECO_SRC)/tb/,$(ECO_BENCH_FILES)) $(ECO_SRC)/rtl/*.v $(ECO_SRC)/tb/fakeram_256x64.v \
  > $(1)/files.f; printf -- '-v %s\n' $(BENCH_KIT) >> $(1)/files.f

.PHONY: eco-bench eco-workload-no-prefetch

# every run of the ECO level's design file, three at a time
eco-bench: $(ECO_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(ECO_BENCH_DIR)/runs
	mkdir -p $(ECO_BENCH_DIR)/runs
	$(call eco_bench_files,$(ECO_BENCH_DIR)/runs)
	python3 -c 'import json; print("\n".join(r.replace(" +", ",").lstrip("+") for r in json.load(open("design_eco2.json"))["bench"]["plusargs"]))' \
	  > $(ECO_BENCH_DIR)/runs/runs.txt
	start=$$(date +%s); \
	xargs -P $(BENCH_THREADS) -I RUN sh -c '$(BENCH_RUN_ONE)' RUN \
	  $(ECO_BENCH_DIR)/runs $(POPPY_ECO_BENCH) -f $(ECO_BENCH_DIR)/runs/files.f --top orrville_hmb_tb \
	  < $(ECO_BENCH_DIR)/runs/runs.txt; status=$$?; \
	echo "all runs in $$(( $$(date +%s) - start )) s"; exit $$status

# the workload with CONFIG.NO_PREFETCH set before ENABLE: lookups a cycle, line reads and chunk reads over its
# window, figures with no bound; the run itself fails on any chunk read
eco-workload-no-prefetch: $(ECO_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(ECO_BENCH_DIR)/no-prefetch
	mkdir -p $(ECO_BENCH_DIR)/no-prefetch
	$(call eco_bench_files,$(ECO_BENCH_DIR)/no-prefetch)
	$(POPPY_ECO_BENCH) -f $(ECO_BENCH_DIR)/no-prefetch/files.f --top orrville_hmb_tb +test=workload +no_prefetch \
	  +period_ns=1 > $(ECO_BENCH_DIR)/no-prefetch/workload.log 2>&1 \
	  || { tail -n 20 $(ECO_BENCH_DIR)/no-prefetch/workload.log; exit 1; }
	! grep -q 'BENCH FAIL' $(ECO_BENCH_DIR)/no-prefetch/workload.log
	test "$$(grep -v '^- ' $(ECO_BENCH_DIR)/no-prefetch/workload.log | tail -n 1)" = 'BENCH PASS'
	grep '^FIGURE no_prefetch_' $(ECO_BENCH_DIR)/no-prefetch/workload.log
	test $$(grep -c '^FIGURE no_prefetch_' $(ECO_BENCH_DIR)/no-prefetch/workload.log) -eq 3

# the register unit bench on the ECO level's register file (release 1.5 and 1.6): the block's ID, 18 BIST_FAIL
# bits, NO_PREFETCH and the slave's error responses. the block's own unit-cfg bench predates the error responses
ECO_UNIT_CFG_DIR := $(ECO_DIR)/unit-cfg
ECO_CFG_UNIT_RTL := cfg_regs.v cfg_command.v reset_pipe.v clock_gate.v
POPPY_ECO_CFG := $(POPPY_UNIT) -G ID_VALUE=1213022721 -G FAIL_BITS=18

.PHONY: eco-unit-cfg eco-unit-cfg-selftest

eco-unit-cfg: $(ECO_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(ECO_UNIT_CFG_DIR)/rtl-run
	mkdir -p $(ECO_UNIT_CFG_DIR)/rtl-run
	printf '%s\n' tests/cfg_regs_unit_tb.sv $(addprefix $(ECO_SRC)/rtl/,$(ECO_CFG_UNIT_RTL)) > $(ECO_UNIT_CFG_DIR)/rtl-run/files.f
	printf -- '-v %s\n' $(KIT_GATES) >> $(ECO_UNIT_CFG_DIR)/rtl-run/files.f
	for seed in 1 2 3; do \
	  $(POPPY_ECO_CFG) -f $(ECO_UNIT_CFG_DIR)/rtl-run/files.f --top cfg_regs_unit_tb --seed $$seed \
	    > $(ECO_UNIT_CFG_DIR)/rtl-run/seed_$$seed.log 2>&1 || { tail -n 20 $(ECO_UNIT_CFG_DIR)/rtl-run/seed_$$seed.log; exit 1; }; \
	  grep 'checks passed' $(ECO_UNIT_CFG_DIR)/rtl-run/seed_$$seed.log; \
	done

# a copy of the register file whose BIST_FAIL drops macro 17's bit must fail the bench there
eco-unit-cfg-selftest: $(ECO_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(ECO_UNIT_CFG_DIR)/selftest
	mkdir -p $(ECO_UNIT_CFG_DIR)/selftest
	sed 's/read_word = {14.d0, st_bist_fail};/read_word = {15'"'"'d0, st_bist_fail[16:0]};/' $(ECO_SRC)/rtl/cfg_regs.v \
	  > $(ECO_UNIT_CFG_DIR)/selftest/cfg_regs.v
	test $$(diff $(ECO_SRC)/rtl/cfg_regs.v $(ECO_UNIT_CFG_DIR)/selftest/cfg_regs.v | grep -c '^>') -eq 1 \
	  || { echo 'the register file copy does not differ in one line'; exit 1; }
	printf '%s\n' tests/cfg_regs_unit_tb.sv $(ECO_UNIT_CFG_DIR)/selftest/cfg_regs.v \
	  $(addprefix $(ECO_SRC)/rtl/,$(filter-out cfg_regs.v,$(ECO_CFG_UNIT_RTL))) > $(ECO_UNIT_CFG_DIR)/selftest/files.f
	printf -- '-v %s\n' $(KIT_GATES) >> $(ECO_UNIT_CFG_DIR)/selftest/files.f
	if $(POPPY_ECO_CFG) -f $(ECO_UNIT_CFG_DIR)/selftest/files.f --top cfg_regs_unit_tb --seed 1 \
	  > $(ECO_UNIT_CFG_DIR)/selftest/seed_1.log 2>&1; then echo 'the bench passed a BIST_FAIL without bit 17'; exit 1; fi
	grep -m 1 'BIST_FAIL of macro 17: read 044 gave 00000000, expected 00020000' $(ECO_UNIT_CFG_DIR)/selftest/seed_1.log
	grep 'checks passed' $(ECO_UNIT_CFG_DIR)/selftest/seed_1.log
