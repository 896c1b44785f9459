TRACE_DIR ?= build/port_trace
TRACE_SELFTEST_DIR ?= build/port_trace_selftest
# release 1.2 is rtl/ with the write-back of this commit, the only file of rtl/ that release 1.3 changed.
# its side is redone only when its sources change, so the self-test can take it from make port-trace
TRACE_RELEASE12 := 0425cfc
TRACE_WRITEBACK12 := scripts/port_trace/writeback_release12.v
TRACE_RTL := $(sort $(wildcard rtl/*.v))
TRACE_RTL12 := $(filter-out rtl/writeback.v,$(TRACE_RTL)) $(TRACE_WRITEBACK12)
TRACE_GENERATORS := $(addprefix scripts/port_trace/,ports.py make_logger.py make_replay.py make_inputs.py)
TRACE_B_PORTS := m_axi_bvalid,m_axi_bid,m_axi_bresp
TRACE_HIT_LATENCY := 4

# a simulation with its trace takes about one and a half cores even with one
# build thread, so two run at a time
TRACE_JOBS ?= 2
TRACE_POPPY := $(POPPY_BENCH) --build-threads 1

# port_trace.sv and replay_tb.sv are generated from the top's ports
TRACE_BENCH_FILES = $(BENCH_TB) $(1) tb/fakeram_256x64.v $(TRACE_DIR)/port_trace.sv
TRACE_REPLAY_FILES = $(TRACE_DIR)/replay_tb.sv $(1) tb/fakeram_256x64.v $(TRACE_DIR)/port_trace.sv

trace_list = printf '%s\n' $(2) > $(1); printf -- '-v %s\n' $(BENCH_KIT) >> $(1)

# one item is FOLDER:RUN. the log is judged later by compare.py, so a failing
# run does not stop the others
TRACE_BENCH_ONE = folder=$${0%%:*}; run=$${0\#*:}; \
  $(TRACE_POPPY) -f $$folder/files.f --top orrville_hmb_tb $$(echo "+$$run" | sed "s/,/ +/g") +period_ns=1 \
    > $$folder/$$(echo $$run | tr ,=./ ____).log 2>&1; true

# one item is FOLDER:INPUTS:RUN. the run's plusargs go along, since the SRAM
# model takes its stuck bits from them
TRACE_REPLAY_ONE = folder=$${0%%:*}; rest=$${0\#*:}; inputs=$${rest%%:*}; run=$${rest\#*:}; \
  log=$$(echo $$run | tr ,=./ ____); \
  $(TRACE_POPPY) -f $$folder/files.f --top replay_tb \
    +inputs=$$inputs/$$log.txt $$(echo "+$$run" | sed "s/,/ +/g") > $$folder/$$log.log 2>&1; true

TRACE_INPUTS_ONE = log=$$(echo $$0 | tr ,=./ ____); \
  python3 scripts/port_trace/make_inputs.py rtl/orrville_hmb.v $$1/bench12/$$log.log $$1/inputs/$$log.txt && \
  python3 scripts/port_trace/make_inputs.py rtl/orrville_hmb.v $$1/bench12/$$log.log $$1/delayed/$$log.txt \
    --delay $(TRACE_B_PORTS)

.PHONY: port-trace port-trace-sources port-trace-selftest

# the copy must still be release 1.2's write-back, and every other file of
# rtl/ must be that release's
port-trace-sources:
	git cat-file -e $(TRACE_RELEASE12):rtl/writeback.v || { echo 'commit $(TRACE_RELEASE12) is not in this checkout'; exit 1; }
	git show $(TRACE_RELEASE12):rtl/writeback.v | cmp - <(tail -n +2 $(TRACE_WRITEBACK12))
	git diff --quiet $(TRACE_RELEASE12) -- rtl ':(exclude)rtl/writeback.v' \
	  || { echo 'rtl/ differs from release 1.2 in more than the write-back'; exit 1; }

$(TRACE_DIR)/port_trace.sv $(TRACE_DIR)/replay_tb.sv: rtl/orrville_hmb.v $(TRACE_GENERATORS)
	mkdir -p $(TRACE_DIR)
	python3 scripts/port_trace/make_logger.py rtl/orrville_hmb.v > $(TRACE_DIR)/port_trace.sv
	python3 scripts/port_trace/make_replay.py rtl/orrville_hmb.v > $(TRACE_DIR)/replay_tb.sv

# release 1.2: the bench runs, their inputs as logged and with B one cycle
# later, and both replays
$(TRACE_DIR)/release12.done: $(call content,port_trace_release12,$(TRACE_RTL12) $(BENCH_TB) $(wildcard tb/*.svh) \
  tb/fakeram_256x64.v $(TRACE_GENERATORS)) $(TRACE_DIR)/port_trace.sv $(TRACE_DIR)/replay_tb.sv $(KIT_SEQ_LVT)
	rm -rf $(addprefix $(TRACE_DIR)/,bench12 inputs delayed replay12 delayed12) $@
	mkdir -p $(addprefix $(TRACE_DIR)/,bench12 inputs delayed replay12 delayed12)
	$(call trace_list,$(TRACE_DIR)/bench12/files.f,$(call TRACE_BENCH_FILES,$(TRACE_RTL12)))
	$(call trace_list,$(TRACE_DIR)/replay12/files.f,$(call TRACE_REPLAY_FILES,$(TRACE_RTL12)))
	cp $(TRACE_DIR)/replay12/files.f $(TRACE_DIR)/delayed12/files.f
	printf '$(TRACE_DIR)/bench12:%s\n' $(BENCH_RUNS) | xargs -P $(TRACE_JOBS) -I ITEM sh -c '$(TRACE_BENCH_ONE)' ITEM
	printf '%s\n' $(BENCH_RUNS) | xargs -P $(TRACE_JOBS) -I RUN sh -c '$(TRACE_INPUTS_ONE)' RUN $(TRACE_DIR)
	{ printf '$(TRACE_DIR)/replay12:$(TRACE_DIR)/inputs:%s\n' $(BENCH_RUNS); \
	  printf '$(TRACE_DIR)/delayed12:$(TRACE_DIR)/delayed:%s\n' $(BENCH_RUNS); } \
	  | xargs -P $(TRACE_JOBS) -I ITEM sh -c '$(TRACE_REPLAY_ONE)' ITEM
	touch $@

# the RTL files $(1) as release 1.3 into folder $(2): bench runs and the
# release 1.2 inputs replayed as logged
define trace_release13
	rm -rf $(2)/bench13 $(2)/replay13
	mkdir -p $(2)/bench13 $(2)/replay13
	$(call trace_list,$(2)/bench13/files.f,$(call TRACE_BENCH_FILES,$(1)))
	$(call trace_list,$(2)/replay13/files.f,$(call TRACE_REPLAY_FILES,$(1)))
	printf '$(2)/bench13:%s\n' $(BENCH_RUNS) | xargs -P $(TRACE_JOBS) -I ITEM sh -c '$(TRACE_BENCH_ONE)' ITEM
	printf '$(2)/replay13:$(TRACE_DIR)/inputs:%s\n' $(BENCH_RUNS) | xargs -P $(TRACE_JOBS) -I ITEM sh -c '$(TRACE_REPLAY_ONE)' ITEM
endef

trace_compare = python3 scripts/port_trace/compare.py --bench12 $(TRACE_DIR)/bench12 --bench13 $(1)/bench13 \
  --replay12 $(TRACE_DIR)/replay12 --replay13 $(1)/replay13 --delayed12 $(TRACE_DIR)/delayed12 \
  --hit-latency $(TRACE_HIT_LATENCY) --jobs $(TRACE_JOBS) $(BENCH_RUNS) > $(1)/summary.txt

port-trace: port-trace-sources $(TRACE_DIR)/release12.done
	$(call trace_release13,$(TRACE_RTL),$(TRACE_DIR))
	$(call trace_compare,$(TRACE_DIR)); status=$$?; cat $(TRACE_DIR)/summary.txt; exit $$status

# release 1.3 with its B register bypassed behaves as release 1.2 and passes
# the bench. only the comparison with B one cycle later can tell, so that
# must be the one check that fails.
TRACE_BYPASS := -e 's/b_valid_q && b_id_zero_q && /m_axi_bvalid \&\& b_ready_q \&\& ~|m_axi_bid \&\& /' \
  -e 's/retire_error <= b_error_q;/retire_error <= m_axi_bresp_error;/' \
  -e 's/write_error <= b_take && b_error_q;/write_error <= b_take \&\& m_axi_bresp_error;/'
TRACE_SELFTEST_RTL := $(addprefix $(TRACE_SELFTEST_DIR)/rtl/,$(notdir $(TRACE_RTL)))

port-trace-selftest: port-trace-sources $(TRACE_DIR)/release12.done
	rm -rf $(TRACE_SELFTEST_DIR)
	mkdir -p $(TRACE_SELFTEST_DIR)/rtl
	cp $(TRACE_RTL) $(TRACE_SELFTEST_DIR)/rtl/
	sed -i $(TRACE_BYPASS) $(TRACE_SELFTEST_DIR)/rtl/writeback.v
	test $$(diff rtl/writeback.v $(TRACE_SELFTEST_DIR)/rtl/writeback.v | grep -c '^>') -eq 3 \
	  || { echo 'the bypass did not change three lines'; exit 1; }
	$(call trace_release13,$(TRACE_SELFTEST_RTL),$(TRACE_SELFTEST_DIR))
	if $(call trace_compare,$(TRACE_SELFTEST_DIR)); then cat $(TRACE_SELFTEST_DIR)/summary.txt; \
	  echo 'the comparison passed release 1.3 with its B register bypassed'; exit 1; fi
	cat $(TRACE_SELFTEST_DIR)/summary.txt
	grep -q '^FAIL .* with B one cycle later differs from release 1.3' $(TRACE_SELFTEST_DIR)/summary.txt
	! grep '^FAIL' $(TRACE_SELFTEST_DIR)/summary.txt | grep -v 'with B one cycle later differs from release 1.3'
