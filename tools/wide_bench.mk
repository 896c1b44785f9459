# bench folders and file lists
WIDE_BENCH_DIR ?= $(WIDE_DIR)/bench
WIDE_BENCH_FILES := hmb_bench_pkg.sv hmb_host.sv hmb_model.sv orrville_hmb_tb.sv
WIDE_MACRO_MODELS := $(WIDE_SRC)/tb/fakeram_256x64.v $(WIDE_SRC)/tb/fakeram_256x128.v
POPPY_WIDE_BENCH := poppy sim --threads 1 --timescale 1ns/1ps -I$(WIDE_SRC)/tb

# file list of a run folder: $(1) the folder, $(2) the RTL files, taken when the recipe runs
wide_bench_files = printf '%s\n' $(addprefix $(WIDE_SRC)/tb/,$(WIDE_BENCH_FILES)) $(2) $(WIDE_MACRO_MODELS) \
  > $(1)/files.f; printf -- '-v %s\n' $(BENCH_KIT) >> $(1)/files.f

.PHONY: wide-bench wide-sram-model-test wide-sram-model-test-stock

# every run of the derivative's design file, three at a time
wide-bench: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_BENCH_DIR)/runs
	mkdir -p $(WIDE_BENCH_DIR)/runs
	$(call wide_bench_files,$(WIDE_BENCH_DIR)/runs,$(WIDE_SRC)/rtl/*.v)
	python3 -c 'import json; print("\n".join(r.replace(" +", ",").lstrip("+") for r in json.load(open("design_wide.json"))["bench"]["plusargs"]))' \
	  > $(WIDE_BENCH_DIR)/runs/runs.txt
	start=$$(date +%s); \
	xargs -P $(BENCH_THREADS) -I RUN sh -c '$(BENCH_RUN_ONE)' RUN \
	  $(WIDE_BENCH_DIR)/runs $(POPPY_WIDE_BENCH) -f $(WIDE_BENCH_DIR)/runs/files.f --top orrville_hmb_tb \
	  < $(WIDE_BENCH_DIR)/runs/runs.txt; status=$$?; \
	echo "all runs in $$(( $$(date +%s) - start )) s"; exit $$status

# directed test of the project's 256x128 model, plain and with bits 0 and 1 stuck
wide-sram-model-test:
	mkdir -p $(INFRA_DIR)/sram-model-wide
	printf '%s\n' tests/sram_model_wide_tb.sv wide/tb/fakeram_256x128.v > $(INFRA_DIR)/sram-model-wide/files.f
	$(POPPY_UNIT) -f $(INFRA_DIR)/sram-model-wide/files.f --top sram_model_wide_tb > $(INFRA_DIR)/sram-model-wide/sim.log 2>&1 \
	  || { cat $(INFRA_DIR)/sram-model-wide/sim.log; exit 1; }
	grep -x 'sram model 256x128: 10 of 10 checks passed' $(INFRA_DIR)/sram-model-wide/sim.log
	$(POPPY_UNIT) -f $(INFRA_DIR)/sram-model-wide/files.f --top sram_model_wide_tb +stuck_run +sram_stuck=u_macro \
	  +sram_stuck0=u_macro > $(INFRA_DIR)/sram-model-wide/stuck.log 2>&1 || { cat $(INFRA_DIR)/sram-model-wide/stuck.log; exit 1; }
	grep -x 'sram model 256x128, bits 0 and 1 stuck: 10 of 10 checks passed' $(INFRA_DIR)/sram-model-wide/stuck.log

# the same test must fail on the PDK's model, which ORs each write into the old word. only that failure counts,
# so a compile error still fails here
wide-sram-model-test-stock:
	mkdir -p $(INFRA_DIR)/sram-model-wide-stock
	printf '%s\n' tests/sram_model_wide_tb.sv $(KIT_VERILOG)/fakeram_256x128.v > $(INFRA_DIR)/sram-model-wide-stock/files.f
	if $(POPPY_UNIT) -f $(INFRA_DIR)/sram-model-wide-stock/files.f --top sram_model_wide_tb \
	  > $(INFRA_DIR)/sram-model-wide-stock/sim.log 2>&1; then \
	  cat $(INFRA_DIR)/sram-model-wide-stock/sim.log; echo 'stock model passed the directed test'; exit 1; fi
	grep 'zeros written over ones: rd_out f\{32\}, expected 0\{32\}' $(INFRA_DIR)/sram-model-wide-stock/sim.log
	grep 'sram model 256x128: [0-9]* of 10 checks passed' $(INFRA_DIR)/sram-model-wide-stock/sim.log

# memory BIST with one stuck bit a run, at 1 and at 0 on each of the ten macros in turn. each entry is
# index:plusarg:instance, the index being the macro's bit in bist_fail
WIDE_BIST_INSTANCES := 0:u_ring0.u_collar_b0 1:u_ring0.u_collar_b1 2:u_ring1.u_collar_b0 3:u_ring1.u_collar_b1 \
  4:u_ring2.u_collar_b0 5:u_ring2.u_collar_b1 6:u_ring3.u_collar_b0 7:u_ring3.u_collar_b1 \
  8:u_journal.u_collar_0 9:u_journal.u_collar_1
WIDE_BIST_MACROS := $(foreach entry,$(WIDE_BIST_INSTANCES),$(subst :,:sram_stuck:,$(entry)) $(subst :,:sram_stuck0:,$(entry)))
WIDE_BIST_DIR ?= $(WIDE_BENCH_DIR)/bist-macros
WIDE_BIST_SELFTEST_DIR ?= $(WIDE_BENCH_DIR)/bist-macros-selftest

# one run: pass needs BENCH PASS and the bench's own line naming the macro and fault. a miss is a bench that ran
# to its end and failed. anything else, a compile error included, is an error.
WIDE_BIST_ONE = index=$${0%%:*}; plusarg=$${0\#*:}; plusarg=$${plusarg%%:*}; instance=$${0\#\#*:}; \
  fault=stuck-at-1; kind="bit 0 stuck at 1"; \
  if [ $$plusarg != sram_stuck ]; then fault=stuck-at-0; kind="bit 1 stuck at 0"; fi; \
  log=$$1/macro_$${index}_$$fault.log; shift; \
  "$$@" +test=bist +$$plusarg=$$instance +period_ns=1 > $$log 2>&1; \
  last=$$(grep -v "^- " $$log | tail -n 1); \
  port=$$(grep -m 1 -o "bist: bist_fail [0-9a-fxz]*" $$log); \
  register=$$(grep -m 1 -o "BIST_FAIL after a run: register 044 reads [0-9a-fxz]*" $$log); \
  result="$$index $$instance $$fault"; \
  if ! grep -qx "bist: macro $$index $$kind" $$log; then \
    echo "error $$result $$(grep -m 1 rror $$log || echo no line naming macro $$index $$kind)"; \
  elif [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
    echo "pass $$result bist_fail $$(printf "%03x" $$((1 << index)))"; \
  elif grep -q "^test bist ended" $$log && grep -q "BENCH FAIL" $$log; then \
    echo "miss $$result bist_fail $${port\#\#* } BIST_FAIL $${register\#\#* }"; \
  else echo "error $$result $$(grep -m 1 -e "BENCH FAIL" -e rror $$log)"; fi

# all runs of one build folder, sorted by index and fault into results.txt
wide_bist_runs = printf '%s\n' $(WIDE_BIST_MACROS) | xargs -P $(BENCH_THREADS) -I RUN sh -c '$(WIDE_BIST_ONE)' RUN \
  $(1) $(POPPY_WIDE_BENCH) -f $(1)/files.f --top orrville_hmb_tb | sort -k 2,2n -k 4,4 > $(1)/results.txt

.PHONY: wide-bist-macros wide-bist-macros-selftest

wide-bist-macros: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_BIST_DIR)
	mkdir -p $(WIDE_BIST_DIR)
	$(call wide_bench_files,$(WIDE_BIST_DIR),$(WIDE_SRC)/rtl/*.v)
	start=$$(date +%s); $(call wide_bist_runs,$(WIDE_BIST_DIR)); \
	cat $(WIDE_BIST_DIR)/results.txt; \
	passed=$$(grep -c '^pass' $(WIDE_BIST_DIR)/results.txt); \
	echo "$$passed of $(words $(WIDE_BIST_MACROS)) runs report on their macro's own bit, $$(( $$(date +%s) - start )) s"; \
	test $$passed -eq $(words $(WIDE_BIST_MACROS))

# the same runs on a copy of the RTL in which macro 3 (ring 1, bank 1) reports on bit 8 and macro 8 (the first
# journal macro) on bit 3. exactly the four runs of those two macros must miss, each with the other's bit
WIDE_BIST_SWAP := -e 's/\.bist_fail(bist_fail\[3:2\])/.bist_fail({bist_fail[8], bist_fail[2]})/' \
  -e 's/\.bist_fail(bist_fail\[9:8\])/.bist_fail({bist_fail[9], bist_fail[3]})/'

wide-bist-macros-selftest: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_BIST_SELFTEST_DIR)
	mkdir -p $(WIDE_BIST_SELFTEST_DIR)/rtl
	cp $(WIDE_SRC)/rtl/*.v $(WIDE_BIST_SELFTEST_DIR)/rtl/
	sed -i $(WIDE_BIST_SWAP) $(WIDE_BIST_SELFTEST_DIR)/rtl/orrville_hmb.v
	test $$(diff $(WIDE_SRC)/rtl/orrville_hmb.v $(WIDE_BIST_SELFTEST_DIR)/rtl/orrville_hmb.v | grep -c '^>') -eq 2 \
	  || { echo 'the swap did not change two lines'; exit 1; }
	$(call wide_bench_files,$(WIDE_BIST_SELFTEST_DIR),$(WIDE_BIST_SELFTEST_DIR)/rtl/*.v)
	start=$$(date +%s); $(call wide_bist_runs,$(WIDE_BIST_SELFTEST_DIR)); \
	cat $(WIDE_BIST_SELFTEST_DIR)/results.txt; \
	echo "$$(grep -c '^miss' $(WIDE_BIST_SELFTEST_DIR)/results.txt) misses, $$(( $$(date +%s) - start )) s"
	if grep -q '^error' $(WIDE_BIST_SELFTEST_DIR)/results.txt; then echo 'a run on the copy did not build or did not finish'; exit 1; fi
	test $$(grep -c '^pass' $(WIDE_BIST_SELFTEST_DIR)/results.txt) -eq $$(( $(words $(WIDE_BIST_MACROS)) - 4 ))
	test "$$(grep '^miss' $(WIDE_BIST_SELFTEST_DIR)/results.txt | cut -d ' ' -f 2 | tr '\n' ' ')" = '3 3 8 8 '
	grep -x 'miss 3 u_ring1.u_collar_b1 stuck-at-0 bist_fail 100 BIST_FAIL 00000100' $(WIDE_BIST_SELFTEST_DIR)/results.txt
	grep -x 'miss 3 u_ring1.u_collar_b1 stuck-at-1 bist_fail 100 BIST_FAIL 00000100' $(WIDE_BIST_SELFTEST_DIR)/results.txt
	grep -x 'miss 8 u_journal.u_collar_0 stuck-at-0 bist_fail 008 BIST_FAIL 00000008' $(WIDE_BIST_SELFTEST_DIR)/results.txt
	grep -x 'miss 8 u_journal.u_collar_0 stuck-at-1 bist_fail 008 BIST_FAIL 00000008' $(WIDE_BIST_SELFTEST_DIR)/results.txt

# the stride-1 fill case alone, on the RTL and on a copy whose fill buffer writes its lines in buffer order: a
# bank pointer passes a line of the other bank only once that line is written, and writes a line of its own
# bank behind such a line only then. the copy must fail on the rate of R acceptance
WIDE_FILL_DIR ?= $(WIDE_BENCH_DIR)/stride-fill
WIDE_FILL_SELFTEST_DIR ?= $(WIDE_BENCH_DIR)/stride-fill-selftest
WIDE_FILL_IN_ORDER := \
  -e 's/\(wire  *first_other = (pending != 4'"'"'d0) && (first_bank != h\[0\])\);/\1 \&\& |(f_written \& first_hot[h]);/' \
  -e 's/\(wire  *second_other = (pending > 4'"'"'d1) && (second_bank != h\[0\])\);/\1 \&\& |(f_written \& second_hot[h]);/' \
  -e 's/\(assign second_own\[h\] = (pending > 4'"'"'d1) && (second_bank == h\[0\])\);/\1 \&\& ((first_bank == h[0]) || |(f_written \& first_hot[h]));/'

.PHONY: wide-stride-fill wide-stride-fill-selftest

wide-stride-fill: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_FILL_DIR)
	mkdir -p $(WIDE_FILL_DIR)
	$(call wide_bench_files,$(WIDE_FILL_DIR),$(WIDE_SRC)/rtl/*.v)
	$(POPPY_WIDE_BENCH) -f $(WIDE_FILL_DIR)/files.f --top orrville_hmb_tb +test=stride_fill +period_ns=1 \
	  > $(WIDE_FILL_DIR)/stride_fill.log 2>&1 || { grep -m 5 'BENCH FAIL' $(WIDE_FILL_DIR)/stride_fill.log; exit 1; }
	test "$$(grep -v '^- ' $(WIDE_FILL_DIR)/stride_fill.log | tail -n 1)" = 'BENCH PASS'
	grep -e '^stride_fill: [0-9]* bursts' -e '^FIGURE stride_fill' $(WIDE_FILL_DIR)/stride_fill.log

wide-stride-fill-selftest: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_FILL_SELFTEST_DIR)
	mkdir -p $(WIDE_FILL_SELFTEST_DIR)/rtl
	cp $(WIDE_SRC)/rtl/*.v $(WIDE_FILL_SELFTEST_DIR)/rtl/
	sed -i $(WIDE_FILL_IN_ORDER) $(WIDE_FILL_SELFTEST_DIR)/rtl/ring_bank.v
	test $$(diff $(WIDE_SRC)/rtl/ring_bank.v $(WIDE_FILL_SELFTEST_DIR)/rtl/ring_bank.v | grep -c '^>') -eq 3 \
	  || { echo 'the fill pointers of the copy are not in buffer order'; exit 1; }
	$(call wide_bench_files,$(WIDE_FILL_SELFTEST_DIR),$(WIDE_FILL_SELFTEST_DIR)/rtl/*.v)
	if $(POPPY_WIDE_BENCH) -f $(WIDE_FILL_SELFTEST_DIR)/files.f --top orrville_hmb_tb +test=stride_fill +period_ns=1 \
	  > $(WIDE_FILL_SELFTEST_DIR)/stride_fill.log 2>&1; then echo 'the case passed on fill lines written in buffer order'; exit 1; fi
	grep -q '^test stride_fill ended' $(WIDE_FILL_SELFTEST_DIR)/stride_fill.log \
	  || { grep -m 5 -e 'BENCH FAIL' -e rror $(WIDE_FILL_SELFTEST_DIR)/stride_fill.log; exit 1; }
	grep -m 2 'BENCH FAIL at cycle [0-9]*: stride_fill: read on ARID [0-9]*: [0-9.]* bytes a cycle' $(WIDE_FILL_SELFTEST_DIR)/stride_fill.log
	grep -e '^stride_fill: [0-9]* bursts' -e '^FIGURE stride_fill' $(WIDE_FILL_SELFTEST_DIR)/stride_fill.log
	awk '$$1 == "FIGURE" && $$2 == "stride_fill_bytes_per_cycle" { seen = 1; low = ($$3 < 15.75) } END { exit !(seen && low) }' \
	  $(WIDE_FILL_SELFTEST_DIR)/stride_fill.log
	! grep 'BENCH FAIL' $(WIDE_FILL_SELFTEST_DIR)/stride_fill.log | grep -v -e 'stride_fill: read on ARID' -e '^BENCH FAIL [0-9]* checks failed'

# the workload runs of the block on the derivative's rtl: at 1 us of host latency, judged as the block's, and with
# CONFIG.NO_PREFETCH set, whose three figures must be given
.PHONY: wide-workload-1us wide-workload-no-prefetch

wide-workload-1us: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_BENCH_DIR)/workload-1us
	mkdir -p $(WIDE_BENCH_DIR)/workload-1us
	$(call wide_bench_files,$(WIDE_BENCH_DIR)/workload-1us,$(WIDE_SRC)/tb/workload_latency.sv $(WIDE_SRC)/rtl/*.v)
	$(POPPY_WIDE_BENCH) -f $(WIDE_BENCH_DIR)/workload-1us/files.f --top orrville_hmb_tb +test=workload \
	  +host_latency=$(WORKLOAD_LATENCY) +period_ns=1 > $(WIDE_BENCH_DIR)/workload-1us/workload.log 2>&1; \
	python3 scripts/workload_rate.py $(WIDE_BENCH_DIR)/workload-1us/workload.log --latency $(WORKLOAD_LATENCY) \
	  --status $$? --min-rate $(WORKLOAD_MIN_RATE)

wide-workload-no-prefetch: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_BENCH_DIR)/no-prefetch
	mkdir -p $(WIDE_BENCH_DIR)/no-prefetch
	$(call wide_bench_files,$(WIDE_BENCH_DIR)/no-prefetch,$(WIDE_SRC)/rtl/*.v)
	$(POPPY_WIDE_BENCH) -f $(WIDE_BENCH_DIR)/no-prefetch/files.f --top orrville_hmb_tb +test=workload +no_prefetch \
	  +period_ns=1 > $(WIDE_BENCH_DIR)/no-prefetch/workload.log 2>&1 \
	  || { tail -n 20 $(WIDE_BENCH_DIR)/no-prefetch/workload.log; exit 1; }
	! grep -q 'BENCH FAIL' $(WIDE_BENCH_DIR)/no-prefetch/workload.log
	test "$$(grep -v '^- ' $(WIDE_BENCH_DIR)/no-prefetch/workload.log | tail -n 1)" = 'BENCH PASS'
	grep '^FIGURE no_prefetch_' $(WIDE_BENCH_DIR)/no-prefetch/workload.log
	test $$(grep -c '^FIGURE no_prefetch_' $(WIDE_BENCH_DIR)/no-prefetch/workload.log) -eq 3
