INFRA_DIR ?= build/infra
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog
KIT_BUFFERS := $(KIT_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
KIT_SEQ := $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# the kit ships sequential models for rvt only: the lvt clock gates of the rtl
# take the same models under their own names, after the rvt file's primitives
KIT_SEQ_LVT := $(INFRA_DIR)/kit/asap7sc7p5t_SEQ_LVT_TT.v
KIT_GATES := $(KIT_SEQ) $(KIT_SEQ_LVT)

$(KIT_SEQ_LVT): $(KIT_SEQ)
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '/^primitive/,/^endprimitive/d' $< > $@
POPPY_UNIT := poppy sim --threads 1 --timescale 1ns/1ps

MBIST_UNIT_FILES := tb/unit/mbist_tb.sv rtl/mbist_ctrl.v rtl/mbist_collar.v rtl/clock_gate.v rtl/sram_256x64.v tb/fakeram_256x64.v
MBIST_UNIT_KIT := $(KIT_BUFFERS) $(KIT_GATES)
CFG_UNIT_FILES := tb/unit/cfg_regs_tb.sv rtl/cfg_regs.v rtl/cfg_command.v rtl/reset_pipe.v rtl/clock_gate.v

.PHONY: sram-model-test sram-model-test-stock unit-mbist unit-cfg

# directed test of the project's macro model
sram-model-test:
	mkdir -p $(INFRA_DIR)/sram-model
	printf '%s\n' tests/sram_model_tb.sv tb/fakeram_256x64.v > $(INFRA_DIR)/sram-model/files.f
	$(POPPY_UNIT) -f $(INFRA_DIR)/sram-model/files.f --top sram_model_tb > $(INFRA_DIR)/sram-model/sim.log 2>&1 || { cat $(INFRA_DIR)/sram-model/sim.log; exit 1; }
	grep 'checks passed' $(INFRA_DIR)/sram-model/sim.log

# the same test must fail on the PDK's model, which ORs each write into the
# old word. only that failure counts, so a compile error still fails here.
sram-model-test-stock:
	mkdir -p $(INFRA_DIR)/sram-model-stock
	printf '%s\n' tests/sram_model_tb.sv $(KIT_VERILOG)/fakeram_256x64.v > $(INFRA_DIR)/sram-model-stock/files.f
	if $(POPPY_UNIT) -f $(INFRA_DIR)/sram-model-stock/files.f --top sram_model_tb > $(INFRA_DIR)/sram-model-stock/sim.log 2>&1; then cat $(INFRA_DIR)/sram-model-stock/sim.log; echo 'stock model passed the directed test'; exit 1; fi
	grep 'zeros written over ones: rd_out ffffffffffffffff' $(INFRA_DIR)/sram-model-stock/sim.log
	grep 'checks passed' $(INFRA_DIR)/sram-model-stock/sim.log

# mbist_ctrl with 18 collars: clean, then one stuck macro at each end and inside
unit-mbist: $(KIT_SEQ_LVT)
	mkdir -p $(INFRA_DIR)/unit-mbist
	printf '%s\n' $(MBIST_UNIT_FILES) > $(INFRA_DIR)/unit-mbist/files.f
	printf -- '-v %s\n' $(MBIST_UNIT_KIT) >> $(INFRA_DIR)/unit-mbist/files.f
	$(POPPY_UNIT) -f $(INFRA_DIR)/unit-mbist/files.f --top mbist_tb > $(INFRA_DIR)/unit-mbist/clean.log 2>&1 || { cat $(INFRA_DIR)/unit-mbist/clean.log; exit 1; }
	grep -E 'run:|checks passed' $(INFRA_DIR)/unit-mbist/clean.log
	for index in 0 6 17; do \
	  $(POPPY_UNIT) -f $(INFRA_DIR)/unit-mbist/files.f --top mbist_tb "+sram_stuck=g_macro[$$index]." +stuck_index=$$index > $(INFRA_DIR)/unit-mbist/stuck_$$index.log 2>&1 || { cat $(INFRA_DIR)/unit-mbist/stuck_$$index.log; exit 1; }; \
	  grep -E 'run:|checks passed' $(INFRA_DIR)/unit-mbist/stuck_$$index.log; \
	done

unit-cfg: $(KIT_SEQ_LVT)
	mkdir -p $(INFRA_DIR)/unit-cfg
	printf '%s\n' $(CFG_UNIT_FILES) > $(INFRA_DIR)/unit-cfg/files.f
	printf -- '-v %s\n' $(KIT_GATES) >> $(INFRA_DIR)/unit-cfg/files.f
	for seed in 1 2 3; do \
	  $(POPPY_UNIT) -f $(INFRA_DIR)/unit-cfg/files.f --top cfg_regs_tb --seed $$seed > $(INFRA_DIR)/unit-cfg/seed_$$seed.log 2>&1 || { cat $(INFRA_DIR)/unit-cfg/seed_$$seed.log; exit 1; }; \
	  grep 'checks passed' $(INFRA_DIR)/unit-cfg/seed_$$seed.log; \
	done

# top-level testbench: every run in Poppy, or the same runs built by Verilator
BENCH_DIR ?= build/bench
BENCH_THREADS ?= 3
BENCH_RTL ?= $(sort $(wildcard rtl/*.v))
BENCH_KIT := $(KIT_SEQ) $(KIT_BUFFERS) $(KIT_SEQ_LVT)
BENCH_TB := tb/hmb_bench_pkg.sv tb/hmb_host.sv tb/hmb_model.sv tb/orrville_hmb_tb.sv
BENCH_SOURCES := $(BENCH_TB) $(BENCH_RTL) tb/fakeram_256x64.v
BENCH_RUNS := test=workload test=random,seed=1 test=random,seed=2 test=hazards test=errors \
  test=resets test=bist test=bist,sram_stuck=u_ring1.u_collar_b0h1 test=bist,sram_stuck0=u_journal.u_collar_1 \
  test=streams test=registers test=slave_errors
POPPY_BENCH := poppy sim --threads 1 --timescale 1ns/1ps -Itb

# bench and bench-verilator run the sign-off's run list, with the port cases chained in, on the patched copy of
# tb/ that mk/cases.mk makes; the other runs below keep the locked bench
CASES_SOURCES := $(addprefix $(BASE_SRC)/,$(BENCH_TB)) $(BENCH_RTL) tb/fakeram_256x64.v
CASES_RUNS := test=workload test=random,seed=1 test=random,seed=2 test=hazards+journal_drain test=errors+release_slot \
  test=resets test=bist test=bist,sram_stuck=u_ring1.u_collar_b0h1 test=bist,sram_stuck0=u_journal.u_collar_1 \
  test=streams+stream_claims test=registers test=slave_errors
CASES_POPPY := poppy sim --threads 1 --timescale 1ns/1ps -I$(BASE_SRC)/tb

# one run: plusargs from the run name, log named after it; passes on a last
# line of BENCH PASS with no BENCH FAIL
BENCH_RUN_ONE = run=$$0; log=$$1/$$(echo $$run | tr ,=./ ____).log; \
  shift; "$$@" $$(echo "+$$run" | sed "s/,/ +/g") +period_ns=1 > $$log 2>&1; \
  last=$$(grep -v "^- " $$log | tail -n 1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
    echo "pass $$run $$(grep -h ^FIGURE $$log | tr "\n" " ")"; \
  else echo "FAIL $$run $$(grep -m 1 -e "BENCH FAIL" -e rror $$log)"; exit 1; fi

.PHONY: bench bench-verilator xcheck xcheck-selftest

bench: $(BASE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(BENCH_DIR)/sim
	mkdir -p $(BENCH_DIR)/sim
	printf '%s\n' $(CASES_SOURCES) > $(BENCH_DIR)/sim/files.f
	printf -- '-v %s\n' $(BENCH_KIT) >> $(BENCH_DIR)/sim/files.f
	printf '%s\n' $(CASES_RUNS) | xargs -P $(BENCH_THREADS) -I RUN sh -c '$(BENCH_RUN_ONE)' RUN \
	  $(BENCH_DIR)/sim $(CASES_POPPY) -f $(BENCH_DIR)/sim/files.f --top orrville_hmb_tb

$(BENCH_DIR)/verilator/Vorrville_hmb_tb: $(BASE_SRC)/stamp $(BENCH_RTL) tb/fakeram_256x64.v $(KIT_SEQ_LVT)
	rm -rf $(BENCH_DIR)/verilator
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I$(BASE_SRC)/tb \
	  --top-module orrville_hmb_tb -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/verilator \
	  $(CASES_SOURCES) $(addprefix -v ,$(BENCH_KIT)) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep -m 20 Error $(BENCH_DIR)/verilator/build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/Vorrville_hmb_tb
	start=$$(date +%s); \
	printf '%s\n' $(CASES_RUNS) | xargs -I RUN sh -c '$(BENCH_RUN_ONE)' RUN \
	  $(BENCH_DIR)/verilator $(BENCH_DIR)/verilator/Vorrville_hmb_tb; status=$$?; \
	echo "all runs in $$(( $$(date +%s) - start )) s"; exit $$status

# four-state reset check from an unknown start, then the same check on an
# undriven output and on a copy of the RTL whose resets never act, where it
# must fail
XCHECK_FILES := tb/hmb_bench_pkg.sv tb/hmb_host.sv tb/xcheck_tb.sv tb/fakeram_256x64.v tb/gate_reset_probe.sv
# gates that open for no reset: the macros' own, and banks of data that is written before it is read
GATE_NO_RESET := --no-reset '*u_collar_*' --no-reset '*g_line*' --no-reset '*u_cg_write_data*' --no-reset '*u_cg_read_data*'
GATE_MIN_GATES := 144
GATE_RESET_CHECK = python3 scripts/check_gate_reset.py $(GATE_NO_RESET) --min-gates $(GATE_MIN_GATES)

xcheck: $(KIT_SEQ_LVT)
	mkdir -p $(BENCH_DIR)/xcheck
	printf '%s\n' $(XCHECK_FILES) $(BENCH_RTL) > $(BENCH_DIR)/xcheck/files.f
	printf -- '-v %s\n' $(BENCH_KIT) >> $(BENCH_DIR)/xcheck/files.f
	$(POPPY_BENCH) -f $(BENCH_DIR)/xcheck/files.f --top xcheck_tb > $(BENCH_DIR)/xcheck/sim.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/xcheck/sim.log; exit 1; }
	grep 'XCHECK PASS' $(BENCH_DIR)/xcheck/sim.log
	$(GATE_RESET_CHECK) $(BENCH_DIR)/xcheck/sim.log

xcheck-selftest: $(KIT_SEQ_LVT)
	rm -rf $(BENCH_DIR)/xcheck-selftest
	mkdir -p $(BENCH_DIR)/xcheck-selftest/rtl
	printf '%s\n' $(XCHECK_FILES) $(BENCH_RTL) > $(BENCH_DIR)/xcheck-selftest/undriven.f
	printf -- '-v %s\n' $(BENCH_KIT) >> $(BENCH_DIR)/xcheck-selftest/undriven.f
	if $(POPPY_BENCH) -f $(BENCH_DIR)/xcheck-selftest/undriven.f --top xcheck_tb +define+XCHECK_UNDRIVEN \
	  > $(BENCH_DIR)/xcheck-selftest/undriven.log 2>&1; then echo 'xcheck passed an undriven m_axi_wlast'; exit 1; fi
	grep -m 1 'm_axi_wlast is 0*z' $(BENCH_DIR)/xcheck-selftest/undriven.log
	cp $(BENCH_RTL) $(BENCH_DIR)/xcheck-selftest/rtl/
	printf '%s\n' 'module reset_pipe (input clk, input rst_n_pin, output rst);' '  assign rst = 1'"'"'b0;' 'endmodule' \
	  > $(BENCH_DIR)/xcheck-selftest/rtl/reset_pipe.v
	printf '%s\n' $(XCHECK_FILES) $(BENCH_DIR)/xcheck-selftest/rtl/*.v > $(BENCH_DIR)/xcheck-selftest/unreset.f
	printf -- '-v %s\n' $(BENCH_KIT) >> $(BENCH_DIR)/xcheck-selftest/unreset.f
	if $(POPPY_BENCH) -f $(BENCH_DIR)/xcheck-selftest/unreset.f --top xcheck_tb \
	  > $(BENCH_DIR)/xcheck-selftest/unreset.log 2>&1; then echo 'xcheck passed a design that is never reset'; exit 1; fi
	grep -m 1 'is [01]*x' $(BENCH_DIR)/xcheck-selftest/unreset.log
	rm -rf $(BENCH_DIR)/xcheck-selftest/rtl
	mkdir -p $(BENCH_DIR)/xcheck-selftest/rtl
	cp $(BENCH_RTL) $(BENCH_DIR)/xcheck-selftest/rtl/
	sed -i 's/wire slot_load = rst || /wire slot_load = /' $(BENCH_DIR)/xcheck-selftest/rtl/page_table.v
	! cmp -s rtl/page_table.v $(BENCH_DIR)/xcheck-selftest/rtl/page_table.v || { echo 'the slot gate enable is unchanged'; exit 1; }
	printf '%s\n' $(XCHECK_FILES) $(BENCH_DIR)/xcheck-selftest/rtl/*.v > $(BENCH_DIR)/xcheck-selftest/gate.f
	printf -- '-v %s\n' $(BENCH_KIT) >> $(BENCH_DIR)/xcheck-selftest/gate.f
	$(POPPY_BENCH) -f $(BENCH_DIR)/xcheck-selftest/gate.f --top xcheck_tb > $(BENCH_DIR)/xcheck-selftest/gate.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/xcheck-selftest/gate.log; exit 1; }
	if $(GATE_RESET_CHECK) $(BENCH_DIR)/xcheck-selftest/gate.log > $(BENCH_DIR)/xcheck-selftest/gate.txt; then \
	  echo 'the gate reset check passed slot gates that stay shut through reset'; exit 1; fi
	grep -m 1 'FAIL .*u_pages.g_slot.*first edge passed is none' $(BENCH_DIR)/xcheck-selftest/gate.txt
	tail -n 1 $(BENCH_DIR)/xcheck-selftest/gate.txt

# the workload run with the host latency set by tb/workload_latency.sv, judged
# at 14.32 bytes a cycle (15.75 GB/s at 1.1 GHz). the self-test runs it at
# 1,300 cycles, where the window of 34 reads gives about 13 bytes a cycle.
WORKLOAD_LATENCY ?= 1100
WORKLOAD_MIN_RATE := 14.32
WORKLOAD_DIR ?= $(BENCH_DIR)/workload-1us
WORKLOAD_SELFTEST_DIR ?= $(BENCH_DIR)/workload-1us-selftest

workload_run = rm -rf $(1); mkdir -p $(1); \
  printf '%s\n' $(BENCH_TB) tb/workload_latency.sv $(BENCH_RTL) tb/fakeram_256x64.v > $(1)/files.f; \
  printf -- '-v %s\n' $(BENCH_KIT) >> $(1)/files.f; \
  $(POPPY_BENCH) -f $(1)/files.f --top orrville_hmb_tb +test=workload +host_latency=$(2) +period_ns=1 \
    > $(1)/workload.log 2>&1; \
  python3 scripts/workload_rate.py $(1)/workload.log --latency $(2) --status $$? --min-rate $(WORKLOAD_MIN_RATE)

.PHONY: workload-1us workload-1us-selftest

workload-1us: $(KIT_SEQ_LVT)
	$(call workload_run,$(WORKLOAD_DIR)/latency_$(WORKLOAD_LATENCY),$(WORKLOAD_LATENCY))

workload-1us-selftest: $(KIT_SEQ_LVT)
	mkdir -p $(WORKLOAD_SELFTEST_DIR)
	if { $(call workload_run,$(WORKLOAD_SELFTEST_DIR)/latency_1300,1300); } > $(WORKLOAD_SELFTEST_DIR)/verdict.txt; then \
	  cat $(WORKLOAD_SELFTEST_DIR)/verdict.txt; echo 'the workload run passed at 1,300 cycles of host latency'; exit 1; fi
	cat $(WORKLOAD_SELFTEST_DIR)/verdict.txt
	grep -q '^FAIL prefetch_bytes_per_cycle 1[0-3]\.[0-9]* below 14.32' $(WORKLOAD_SELFTEST_DIR)/verdict.txt

# memory BIST with one stuck macro a run, every macro in turn. each entry is
# index:plusarg:instance, the index being the macro's bit in bist_fail.
# stuck-at-1 goes on indices with an even count of ones and stuck-at-0 on the
# others, so that each kind falls on every collar position of a ring and on
# one journal macro.
BIST_MACROS := \
  0:sram_stuck:u_ring0.u_collar_b0h0 1:sram_stuck0:u_ring0.u_collar_b0h1 \
  2:sram_stuck0:u_ring0.u_collar_b1h0 3:sram_stuck:u_ring0.u_collar_b1h1 \
  4:sram_stuck0:u_ring1.u_collar_b0h0 5:sram_stuck:u_ring1.u_collar_b0h1 \
  6:sram_stuck:u_ring1.u_collar_b1h0 7:sram_stuck0:u_ring1.u_collar_b1h1 \
  8:sram_stuck0:u_ring2.u_collar_b0h0 9:sram_stuck:u_ring2.u_collar_b0h1 \
  10:sram_stuck:u_ring2.u_collar_b1h0 11:sram_stuck0:u_ring2.u_collar_b1h1 \
  12:sram_stuck:u_ring3.u_collar_b0h0 13:sram_stuck0:u_ring3.u_collar_b0h1 \
  14:sram_stuck0:u_ring3.u_collar_b1h0 15:sram_stuck:u_ring3.u_collar_b1h1 \
  16:sram_stuck0:u_journal.u_collar_0 17:sram_stuck:u_journal.u_collar_1
BIST_DIR ?= $(BENCH_DIR)/bist-macros
BIST_SELFTEST_DIR ?= $(BENCH_DIR)/bist-macros-selftest

# one run: pass needs BENCH PASS and the bench's own line naming the macro
# and fault. a miss is a bench that ran to its end and failed. anything else,
# a compile error included, is an error.
BIST_MACRO_ONE = index=$${0%%:*}; plusarg=$${0\#*:}; plusarg=$${plusarg%%:*}; instance=$${0\#\#*:}; \
  log=$$1/macro_$$index.log; shift; \
  fault=stuck-at-1; kind="bit 0 stuck at 1"; \
  if [ $$plusarg != sram_stuck ]; then fault=stuck-at-0; kind="bit 1 stuck at 0"; fi; \
  "$$@" +test=bist +$$plusarg=$$instance +period_ns=1 > $$log 2>&1; \
  last=$$(grep -v "^- " $$log | tail -n 1); \
  port=$$(grep -m 1 -o "bist: bist_fail [0-9a-fxz]*" $$log); \
  register=$$(grep -m 1 -o "BIST_FAIL after a run: register 044 reads [0-9a-fxz]*" $$log); \
  result="$$index $$instance $$fault"; \
  if ! grep -qx "bist: macro $$index $$kind" $$log; then \
    echo "error $$result $$(grep -m 1 rror $$log || echo no line naming macro $$index $$kind)"; \
  elif [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
    echo "pass $$result bist_fail $$(printf "%05x" $$((1 << index)))"; \
  elif grep -q "^test bist ended" $$log && grep -q "BENCH FAIL" $$log; then \
    echo "miss $$result bist_fail $${port\#\#* } BIST_FAIL $${register\#\#* }"; \
  else echo "error $$result $$(grep -m 1 -e "BENCH FAIL" -e rror $$log)"; fi

# all runs of one build folder, sorted by index into results.txt
bist_macro_runs = printf '%s\n' $(BIST_MACROS) | xargs -P $(BENCH_THREADS) -I RUN sh -c '$(BIST_MACRO_ONE)' RUN \
  $(1) $(POPPY_BENCH) -f $(1)/files.f --top orrville_hmb_tb | sort -k 2,2n > $(1)/results.txt

.PHONY: bist-macros bist-macros-selftest

bist-macros: $(KIT_SEQ_LVT)
	rm -rf $(BIST_DIR)
	mkdir -p $(BIST_DIR)
	printf '%s\n' $(BENCH_SOURCES) > $(BIST_DIR)/files.f
	printf -- '-v %s\n' $(BENCH_KIT) >> $(BIST_DIR)/files.f
	start=$$(date +%s); $(call bist_macro_runs,$(BIST_DIR)); \
	cat $(BIST_DIR)/results.txt; \
	passed=$$(grep -c '^pass' $(BIST_DIR)/results.txt); \
	echo "$$passed of $(words $(BIST_MACROS)) macros report on their own bit, $$(( $$(date +%s) - start )) s"; \
	test $$passed -eq $(words $(BIST_MACROS))

# the same runs on a copy of the RTL in which macro 7 reports on bit 9 and
# macro 9 on bit 7. exactly those two runs must miss, each with the other's
# bit, and every other run must pass.
BIST_SWAP := -e 's/\.bist_fail(bist_fail\[7:4\])/.bist_fail({bist_fail[9], bist_fail[6:4]})/' \
  -e 's/\.bist_fail(bist_fail\[11:8\])/.bist_fail({bist_fail[11:10], bist_fail[7], bist_fail[8]})/'

bist-macros-selftest: $(KIT_SEQ_LVT)
	rm -rf $(BIST_SELFTEST_DIR)
	mkdir -p $(BIST_SELFTEST_DIR)/rtl
	cp $(BENCH_RTL) $(BIST_SELFTEST_DIR)/rtl/
	sed -i $(BIST_SWAP) $(BIST_SELFTEST_DIR)/rtl/orrville_hmb.v
	test $$(diff rtl/orrville_hmb.v $(BIST_SELFTEST_DIR)/rtl/orrville_hmb.v | grep -c '^>') -eq 2 \
	  || { echo 'the swap did not change two lines'; exit 1; }
	printf '%s\n' $(BENCH_TB) $(BIST_SELFTEST_DIR)/rtl/*.v tb/fakeram_256x64.v > $(BIST_SELFTEST_DIR)/files.f
	printf -- '-v %s\n' $(BENCH_KIT) >> $(BIST_SELFTEST_DIR)/files.f
	start=$$(date +%s); $(call bist_macro_runs,$(BIST_SELFTEST_DIR)); \
	cat $(BIST_SELFTEST_DIR)/results.txt; \
	echo "$$(grep -c '^miss' $(BIST_SELFTEST_DIR)/results.txt) misses, $$(( $$(date +%s) - start )) s"
	if grep -q '^error' $(BIST_SELFTEST_DIR)/results.txt; then echo 'a run on the copy did not build or did not finish'; exit 1; fi
	test $$(grep -c '^pass' $(BIST_SELFTEST_DIR)/results.txt) -eq $$(( $(words $(BIST_MACROS)) - 2 ))
	test "$$(grep '^miss' $(BIST_SELFTEST_DIR)/results.txt | cut -d ' ' -f 2 | tr '\n' ' ')" = '7 9 '
	grep -x 'miss 7 u_ring1.u_collar_b1h1 stuck-at-0 bist_fail 00200 BIST_FAIL 00000200' $(BIST_SELFTEST_DIR)/results.txt
	grep -x 'miss 9 u_ring2.u_collar_b0h1 stuck-at-1 bist_fail 00080 BIST_FAIL 00000080' $(BIST_SELFTEST_DIR)/results.txt

# the workload run with a probe in every clock gate, and each bank's flops
# and activity from the synthesized netlist
GATE_ACTIVITY_DIR ?= $(BENCH_DIR)/gate-activity
GATE_NETLIST ?= build/synth/orrville_hmb.v

.PHONY: gate-activity

gate-activity: $(KIT_SEQ_LVT) $(GATE_NETLIST)
	rm -rf $(GATE_ACTIVITY_DIR)
	mkdir -p $(GATE_ACTIVITY_DIR)
	printf '%s\n' $(BENCH_SOURCES) tb/gate_activity.sv > $(GATE_ACTIVITY_DIR)/files.f
	printf -- '-v %s\n' $(BENCH_KIT) >> $(GATE_ACTIVITY_DIR)/files.f
	$(POPPY_BENCH) -f $(GATE_ACTIVITY_DIR)/files.f --top orrville_hmb_tb +test=workload +period_ns=1 \
	  > $(GATE_ACTIVITY_DIR)/workload.log 2>&1 || { tail -n 20 $(GATE_ACTIVITY_DIR)/workload.log; exit 1; }
	grep -qx 'BENCH PASS' $(GATE_ACTIVITY_DIR)/workload.log
	python3 scripts/gate_banks.py --netlist $(GATE_NETLIST) --activity $(GATE_ACTIVITY_DIR)/workload.log \
	  | tee $(GATE_ACTIVITY_DIR)/banks.txt

# own tests beside the locked bench, on the RTL and on a copy with a mutant applied by hand
MUTANT_TESTS_DIR ?= $(BENCH_DIR)/mutant-tests
MUTANT_TESTS_TB := tb/hmb_bench_pkg.sv tb/hmb_host.sv tb/hmb_model.sv tests/ring_fill_tb.sv

# one run of ring_fill_tb: $(1) folder, $(2) RTL files. the log ends in BENCH PASS, or in BENCH FAIL after the
# run's own end line or the watchdog
define ring_fill_run
	printf '%s\n' $(MUTANT_TESTS_TB) $(2) tb/fakeram_256x64.v > $(1)/files.f
	printf -- '-v %s\n' $(BENCH_KIT) >> $(1)/files.f
	$(POPPY_BENCH) -f $(1)/files.f --top ring_fill_tb +period_ns=1 > $(1)/ring_fill.log 2>&1; echo $$? > $(1)/ring_fill.status
endef

.PHONY: mutant-tests mutant-tests-selftest

mutant-tests: $(KIT_SEQ_LVT)
	rm -rf $(MUTANT_TESTS_DIR)/rtl-run
	mkdir -p $(MUTANT_TESTS_DIR)/rtl-run
	$(call ring_fill_run,$(MUTANT_TESTS_DIR)/rtl-run,$(BENCH_RTL))
	grep '^ring_fill ended' $(MUTANT_TESTS_DIR)/rtl-run/ring_fill.log
	test "$$(cat $(MUTANT_TESTS_DIR)/rtl-run/ring_fill.status)" = 0 || { tail -n 20 $(MUTANT_TESTS_DIR)/rtl-run/ring_fill.log; exit 1; }
	! grep -q 'BENCH FAIL' $(MUTANT_TESTS_DIR)/rtl-run/ring_fill.log
	test "$$(grep -v '^- ' $(MUTANT_TESTS_DIR)/rtl-run/ring_fill.log | tail -n 1)" = 'BENCH PASS'

# release 1.3 mutant 27: in ring 2 alone, first_bank[1] reads 0 in the bank compare of fill_macro[1]. the copy
# gives ring 2 a module of its own with that change, and the test must reach its end and fail there on wrong
# entries.
MUTANT_27_DIR := $(MUTANT_TESTS_DIR)/mutant_27
MUTANT_27_EDIT := -e 's/^module ring_bank (/module ring_bank_mutant_27 (/' \
  -e 's/fill_macro\[i\] = (first_write\[i % 2\] \&\& (first_bank\[i % 2\] == i\[1\]))/fill_macro[i] = (first_write[i % 2] \&\& (((i == 1) ? 1'"'"'b0 : first_bank[i % 2]) == i[1]))/'

mutant-tests-selftest: $(KIT_SEQ_LVT)
	rm -rf $(MUTANT_27_DIR)
	mkdir -p $(MUTANT_27_DIR)/rtl
	cp $(BENCH_RTL) $(MUTANT_27_DIR)/rtl/
	sed $(MUTANT_27_EDIT) rtl/ring_bank.v > $(MUTANT_27_DIR)/rtl/ring_bank_mutant_27.v
	test $$(diff rtl/ring_bank.v $(MUTANT_27_DIR)/rtl/ring_bank_mutant_27.v | grep -c '^>') -eq 2 \
	  || { echo 'the mutant copy of ring_bank does not differ in two lines'; exit 1; }
	sed -i 's/^    ring_bank u_ring2 (/    ring_bank_mutant_27 u_ring2 (/' $(MUTANT_27_DIR)/rtl/orrville_hmb.v
	test $$(diff rtl/orrville_hmb.v $(MUTANT_27_DIR)/rtl/orrville_hmb.v | grep -c '^>') -eq 1 \
	  || { echo 'ring 2 does not take the mutant copy'; exit 1; }
	$(call ring_fill_run,$(MUTANT_27_DIR),$(MUTANT_27_DIR)/rtl/*.v)
	grep '^ring_fill ended' $(MUTANT_27_DIR)/ring_fill.log || { tail -n 20 $(MUTANT_27_DIR)/ring_fill.log; exit 1; }
	if [ "$$(cat $(MUTANT_27_DIR)/ring_fill.status)" = 0 ]; then echo 'ring_fill_tb passed on mutant 27'; exit 1; fi
	grep -m 3 'BENCH FAIL at cycle [0-9]*: lookup of .*: answered [0-9a-f]*, expected' $(MUTANT_27_DIR)/ring_fill.log
	grep -x 'BENCH FAIL [0-9]* checks failed' $(MUTANT_27_DIR)/ring_fill.log

# three checks of the port cases on copies of the patched bench whose stimulus is damaged: the drain skips its
# wait for JOURNAL_EMPTY and IDLE, the poisoned slot gets 31 updates so none waits for room, and stream A's
# second lookup falls two chunks on. each run must reach the bench's end, fail, and name its check
PORT_CASES_DAMAGE_DIR ?= $(BENCH_DIR)/port-cases-damage
PORT_CASES_DAMAGE := drain_skipped:journal_drain:'journal_drain: update [0-9a-f]* of [0-9a-f]* accepted at edge [0-9]* lost by the drain' \
  slot_not_full:release_slot:'release_slot: a ready is high behind an update waiting for room in the poisoned slot' \
  stream_a_unconfirmed:stream_claims:'stream_claims: no chunk read for the stream confirmed at chunk'

.PHONY: port-cases-selftest

port-cases-selftest: $(BASE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(PORT_CASES_DAMAGE_DIR)
	status=0; \
	for entry in $(PORT_CASES_DAMAGE); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; pattern=$${rest#*:}; dir=$(PORT_CASES_DAMAGE_DIR)/$$name; \
	  mkdir -p $$dir; cp -r $(BASE_SRC)/tb $$dir/; \
	  patch -p1 -F 0 -N --no-backup-if-mismatch -r - -d $$dir < tests/port_cases_damage/$$name.patch > /dev/null \
	    || { echo "$$name: tests/port_cases_damage/$$name.patch does not apply"; status=1; continue; }; \
	  printf '%s\n' $(addprefix $$dir/,$(BENCH_TB)) $(BENCH_RTL) tb/fakeram_256x64.v > $$dir/files.f; \
	  printf -- '-v %s\n' $(BENCH_KIT) >> $$dir/files.f; \
	  poppy sim --threads 1 --timescale 1ns/1ps -I$$dir/tb -f $$dir/files.f --top orrville_hmb_tb +test=$$test +period_ns=1 \
	    > $$dir/sim.log 2>&1 && { echo "$$name: $$test passed on the damaged bench"; status=1; continue; }; \
	  grep -q -x 'BENCH FAIL [0-9]* checks failed' $$dir/sim.log \
	    || { echo "$$name: $$test did not reach the bench's end"; tail -n 5 $$dir/sim.log; status=1; continue; }; \
	  grep -m 1 -e "$$pattern" $$dir/sim.log || { echo "$$name: $$test failed without the check's message"; status=1; }; \
	done; exit $$status
