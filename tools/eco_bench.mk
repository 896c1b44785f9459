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
