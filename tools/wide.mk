# synthesis of the wide derivative's rtl, run from the folder that holds it as rtl/
WIDE_SYNTH_DIR := $(WIDE_DIR)/synth

.PHONY: wide-synth

wide-synth: $(WIDE_SYNTH_DIR)/orrville_hmb.v

$(WIDE_SYNTH_DIR)/orrville_hmb.v: $(WIDE_SRC)/stamp $(call content,wide-synth,tools/synth.tcl $(SYNTH_SDC))
	rm -rf $(WIDE_SYNTH_DIR)
	mkdir -p $(WIDE_SYNTH_DIR)
	cd $(WIDE_SRC) && gatesyn --run-record $(CURDIR)/$(WIDE_SYNTH_DIR)/run_record.txt $(CURDIR)/tools/synth.tcl \
	  $(CURDIR)/$(WIDE_SYNTH_DIR) $(SYNTH_THREADS) > $(CURDIR)/$(WIDE_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(CURDIR)/$(WIDE_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR)' $(WIDE_SYNTH_DIR)/synth.log || true

# the derivative's netlist against its own rtl, with the 256x128 macro among the Liberty files
WIDE_EQ_DIR := $(WIDE_DIR)/eq
WIDE_EQ_SELFTEST_DIR := $(WIDE_DIR)/eq-selftest
WIDE_EQ_TARGETS := wide-eq wide-eq-selftest

.PHONY: $(WIDE_EQ_TARGETS)

$(WIDE_EQ_TARGETS): EQ_NETLIST = $(WIDE_SYNTH_DIR)/orrville_hmb.v
$(WIDE_EQ_TARGETS): EQ_STAGES = $(WIDE_SYNTH_DIR)/stages
$(WIDE_EQ_TARGETS): EQ_RTL = $(sort $(wildcard $(WIDE_SRC)/rtl/*.v))
$(WIDE_EQ_TARGETS): EQ_LIBERTY += $(EQ_LIBRARY)/fakeram_256x128.lib

# only exit 0 passes, as for the block
wide-eq: $(WIDE_SYNTH_DIR)/orrville_hmb.v
	$(call eq_inputs,$(WIDE_EQ_DIR))
	cd "$$(realpath $(WIDE_EQ_DIR))" && eqcheck --config job.yaml > out/run.txt 2>&1; status=$$?; tail -n 20 out/run.txt; echo "eqcheck exit $$status"; test $$status -eq 0

# the candidate's bist_fail[9], the second journal macro's bit, is inverted, and eqcheck must call that not
# equivalent (exit 1)
wide-eq-selftest: $(WIDE_SYNTH_DIR)/orrville_hmb.v
	$(call eq_inputs,$(WIDE_EQ_SELFTEST_DIR))
	perl tools/eq/invert_output.pl 'bist_fail[9]' < $(WIDE_EQ_SELFTEST_DIR)/in/net.v > $(WIDE_EQ_SELFTEST_DIR)/in/changed.v
	mv $(WIDE_EQ_SELFTEST_DIR)/in/changed.v $(WIDE_EQ_SELFTEST_DIR)/in/net.v
	cd "$$(realpath $(WIDE_EQ_SELFTEST_DIR))" && eqcheck --config job.yaml > out/run.txt 2>&1; status=$$?; tail -n 20 out/run.txt; echo "eqcheck exit $$status"; test $$status -eq 1

# unit runs on the derivative's own versions in $(WIDE_SRC), with the project's model of the 256x128 macro
WIDE_UNIT_DIR := $(WIDE_DIR)/unit
WIDE_MACRO_MODEL ?= $(WIDE_SRC)/tb/fakeram_256x128.v
WIDE_MBIST_UNIT_RTL := mbist_ctrl.v mbist_collar_wide.v mbist_collar.v clock_gate.v sram_256x128.v sram_256x64.v
WIDE_CFG_UNIT_RTL := cfg_regs.v cfg_command.v reset_pipe.v clock_gate.v

# $(1) folder, $(2) bench, $(3) rtl files
wide_unit_files = printf '%s\n' $(2) $(3) > $(1)/files.f; printf -- '-v %s\n' $(MBIST_UNIT_KIT) >> $(1)/files.f

.PHONY: wide-unit-mbist wide-unit-mbist-selftest wide-unit-cfg wide-unit-cfg-selftest

# mbist_ctrl with eight wide collars and two journal collars: clean, then one macro a run with read bit 0 stuck
# at 1, bit 1 stuck at 0 or bit 127 stuck at 1, which must set that macro's bit of fail alone
WIDE_MBIST_FAULTS := stuck_index=0,sram_stuck=g_macro[0]. stuck0_index=1,sram_stuck0=g_macro[1]. high_index=5 \
  stuck_index=7,sram_stuck=g_macro[7]. stuck0_index=8,sram_stuck0=g_macro[8]. stuck_index=9,sram_stuck=g_macro[9].

wide-unit-mbist: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_UNIT_DIR)/mbist
	mkdir -p $(WIDE_UNIT_DIR)/mbist
	$(call wide_unit_files,$(WIDE_UNIT_DIR)/mbist,tests/wide_mbist_tb.sv,$(addprefix $(WIDE_SRC)/rtl/,$(WIDE_MBIST_UNIT_RTL)) \
	  $(WIDE_SRC)/tb/fakeram_256x64.v $(WIDE_MACRO_MODEL))
	$(POPPY_UNIT) -f $(WIDE_UNIT_DIR)/mbist/files.f --top wide_mbist_tb > $(WIDE_UNIT_DIR)/mbist/clean.log 2>&1 \
	  || { tail -n 20 $(WIDE_UNIT_DIR)/mbist/clean.log; exit 1; }
	grep -E 'run:|checks passed' $(WIDE_UNIT_DIR)/mbist/clean.log
	for fault in $(WIDE_MBIST_FAULTS); do \
	  name=$$(echo $$fault | cut -d , -f 1 | tr = _); \
	  $(POPPY_UNIT) -f $(WIDE_UNIT_DIR)/mbist/files.f --top wide_mbist_tb $$(echo "+$$fault" | sed 's/,/ +/g') \
	    > $(WIDE_UNIT_DIR)/mbist/$$name.log 2>&1 || { tail -n 20 $(WIDE_UNIT_DIR)/mbist/$$name.log; exit 1; }; \
	  echo "$$fault"; grep -E 'run:|checks passed' $(WIDE_UNIT_DIR)/mbist/$$name.log; \
	done

# the same bench on a copy of the wide collar that compares the low 64 bits alone: the run with bit 127 stuck
# must end in a failure naming macro 5's missing fail bit
WIDE_MBIST_SELFTEST_DIR := $(WIDE_UNIT_DIR)/mbist-selftest

wide-unit-mbist-selftest: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_MBIST_SELFTEST_DIR)
	mkdir -p $(WIDE_MBIST_SELFTEST_DIR)
	sed 's/(rdata != bist_expect)/(rdata[63:0] != bist_expect[63:0])/' $(WIDE_SRC)/rtl/mbist_collar_wide.v \
	  > $(WIDE_MBIST_SELFTEST_DIR)/mbist_collar_wide.v
	test $$(diff $(WIDE_SRC)/rtl/mbist_collar_wide.v $(WIDE_MBIST_SELFTEST_DIR)/mbist_collar_wide.v | grep -c '^>') -eq 1 \
	  || { echo 'the collar copy does not differ in one line'; exit 1; }
	$(call wide_unit_files,$(WIDE_MBIST_SELFTEST_DIR),tests/wide_mbist_tb.sv,$(WIDE_MBIST_SELFTEST_DIR)/mbist_collar_wide.v \
	  $(addprefix $(WIDE_SRC)/rtl/,$(filter-out mbist_collar_wide.v,$(WIDE_MBIST_UNIT_RTL))) \
	  $(WIDE_SRC)/tb/fakeram_256x64.v $(WIDE_MACRO_MODEL))
	if $(POPPY_UNIT) -f $(WIDE_MBIST_SELFTEST_DIR)/files.f --top wide_mbist_tb +high_index=5 \
	  > $(WIDE_MBIST_SELFTEST_DIR)/high_index_5.log 2>&1; then echo 'the bench passed a collar that compares 64 bits'; exit 1; fi
	grep -m 1 'first run: fail 0000000000, expected 0000100000' $(WIDE_MBIST_SELFTEST_DIR)/high_index_5.log
	grep 'checks passed' $(WIDE_MBIST_SELFTEST_DIR)/high_index_5.log

# the register file with the derivative's ID, ten BIST_FAIL bits, NO_PREFETCH and the slave's error responses
wide-unit-cfg: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_UNIT_DIR)/cfg
	mkdir -p $(WIDE_UNIT_DIR)/cfg
	$(call wide_unit_files,$(WIDE_UNIT_DIR)/cfg,tests/cfg_regs_unit_tb.sv,$(addprefix $(WIDE_SRC)/rtl/,$(WIDE_CFG_UNIT_RTL)))
	for seed in 1 2 3; do \
	  $(POPPY_UNIT) -f $(WIDE_UNIT_DIR)/cfg/files.f --top cfg_regs_unit_tb --seed $$seed > $(WIDE_UNIT_DIR)/cfg/seed_$$seed.log 2>&1 \
	    || { tail -n 20 $(WIDE_UNIT_DIR)/cfg/seed_$$seed.log; exit 1; }; \
	  grep 'checks passed' $(WIDE_UNIT_DIR)/cfg/seed_$$seed.log; \
	done

# a copy of the register file whose BIST_FAIL drops macro 9's bit must fail the bench there
WIDE_CFG_SELFTEST_DIR := $(WIDE_UNIT_DIR)/cfg-selftest

wide-unit-cfg-selftest: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_CFG_SELFTEST_DIR)
	mkdir -p $(WIDE_CFG_SELFTEST_DIR)
	sed 's/read_word = {22.d0, st_bist_fail};/read_word = {23'"'"'d0, st_bist_fail[8:0]};/' $(WIDE_SRC)/rtl/cfg_regs.v \
	  > $(WIDE_CFG_SELFTEST_DIR)/cfg_regs.v
	test $$(diff $(WIDE_SRC)/rtl/cfg_regs.v $(WIDE_CFG_SELFTEST_DIR)/cfg_regs.v | grep -c '^>') -eq 1 \
	  || { echo 'the register file copy does not differ in one line'; exit 1; }
	$(call wide_unit_files,$(WIDE_CFG_SELFTEST_DIR),tests/cfg_regs_unit_tb.sv,$(WIDE_CFG_SELFTEST_DIR)/cfg_regs.v \
	  $(addprefix $(WIDE_SRC)/rtl/,$(filter-out cfg_regs.v,$(WIDE_CFG_UNIT_RTL))))
	if $(POPPY_UNIT) -f $(WIDE_CFG_SELFTEST_DIR)/files.f --top cfg_regs_unit_tb --seed 1 > $(WIDE_CFG_SELFTEST_DIR)/seed_1.log 2>&1; then \
	  echo 'the bench passed a BIST_FAIL without bit 9'; exit 1; fi
	grep -m 1 'BIST_FAIL of macro 9: read 044 gave 00000000, expected 00000200' $(WIDE_CFG_SELFTEST_DIR)/seed_1.log
	grep 'checks passed' $(WIDE_CFG_SELFTEST_DIR)/seed_1.log

# the ring fill test on the derivative's rtl, with a stride-1 stream whose bursts must keep the read channel's rate,
# then a stream whose lookups all read one bank of its ring, which must end within its bound with every lookup
# answered with its entry and every fill line written
WIDE_RING_FILL_DIR := $(WIDE_DIR)/ring-fill
WIDE_RING_FILL_TB := $(addprefix $(WIDE_SRC)/tb/,hmb_bench_pkg.sv hmb_host.sv hmb_model.sv) tests/wide_ring_fill_tb.sv

# $(1) folder, $(2) rtl files. the log ends in BENCH PASS, or in BENCH FAIL after the run's own end line or the
# watchdog
define wide_ring_fill_run
	printf '%s\n' $(WIDE_RING_FILL_TB) $(2) $(WIDE_SRC)/tb/fakeram_256x64.v $(WIDE_MACRO_MODEL) > $(1)/files.f
	printf -- '-v %s\n' $(BENCH_KIT) >> $(1)/files.f
	$(POPPY_BENCH) -f $(1)/files.f --top wide_ring_fill_tb +period_ns=1 > $(1)/ring_fill.log 2>&1; echo $$? > $(1)/ring_fill.status
endef

.PHONY: wide-ring-fill wide-ring-fill-selftest

wide-ring-fill: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_RING_FILL_DIR)/rtl-run
	mkdir -p $(WIDE_RING_FILL_DIR)/rtl-run
	$(call wide_ring_fill_run,$(WIDE_RING_FILL_DIR)/rtl-run,$(sort $(wildcard $(WIDE_SRC)/rtl/*.v)))
	grep -e '^stride 1:' -e '^held bank:' -e '^ring_fill ended' $(WIDE_RING_FILL_DIR)/rtl-run/ring_fill.log
	test "$$(cat $(WIDE_RING_FILL_DIR)/rtl-run/ring_fill.status)" = 0 || { tail -n 20 $(WIDE_RING_FILL_DIR)/rtl-run/ring_fill.log; exit 1; }
	! grep -q 'BENCH FAIL' $(WIDE_RING_FILL_DIR)/rtl-run/ring_fill.log
	test "$$(grep -v '^- ' $(WIDE_RING_FILL_DIR)/rtl-run/ring_fill.log | tail -n 1)" = 'BENCH PASS'

# two copies of the rtl: one in which ring 2 alone takes a ring bank whose fill writes do not wait for the
# lookups that hold the macro, so that a line is dropped where a read takes the port, which must end in wrong
# entries, and one in which every line leaves the buffer a cycle after its write, which must end in bursts of
# the stride-1 stream taken below 15.75 bytes a cycle
WIDE_FILL_UNHELD_EDIT := -e 's/^module ring_bank (/module ring_bank_fill_unheld (/' \
  -e 's/busy\[i\] = (rd_valid \&\& (rd_bank == i\[0\])) || (up_valid/busy[i] = (up_valid/'
WIDE_LATE_POP_EDIT := 's/(f_written\[pop_index\] || writing\[pop_index\])/f_written[pop_index]/'

# a third copy whose fill pointers stop waiting for a bank that lookups have read in 32 cycles in a row: the
# write is issued and the line leaves the buffer, but the read keeps the macro port, so the line is lost. only
# the held bank phase reads one bank for so long, and it must fail on its fill line check with every phase
# before it passing
WIDE_HELD_DROP_EDIT := -e 's/^    reg \[1:0\] busy;$$/    reg [1:0] busy;\n    reg [5:0] read_run [0:1];\n\n    always @(posedge clk) begin\n        read_run[0] <= (rd_valid \&\& !rd_bank) ? read_run[0] + !read_run[0][5] : 0;\n        read_run[1] <= (rd_valid \&\& rd_bank) ? read_run[1] + !read_run[1][5] : 0;\n    end/' \
  -e 's/busy\[i\] = (rd_valid \&\& (rd_bank == i\[0\])) || (up_valid/busy[i] = (rd_valid \&\& (rd_bank == i[0]) \&\& !read_run[i][5]) || (up_valid/'

# $(1) copy folder; each copy must reach the test's end line and fail there
define wide_ring_copy_run
	$(call wide_ring_fill_run,$(1),$(1)/rtl/*.v)
	grep '^ring_fill ended' $(1)/ring_fill.log || { tail -n 20 $(1)/ring_fill.log; exit 1; }
	if [ "$$(cat $(1)/ring_fill.status)" = 0 ]; then echo 'the ring fill test passed the copy in $(1)'; exit 1; fi
	grep -x 'BENCH FAIL [0-9]* checks failed' $(1)/ring_fill.log
endef

wide-ring-fill-selftest: $(WIDE_SRC)/stamp $(KIT_SEQ_LVT)
	rm -rf $(WIDE_RING_FILL_DIR)/fill_unheld $(WIDE_RING_FILL_DIR)/late_pop $(WIDE_RING_FILL_DIR)/held_drop
	mkdir -p $(WIDE_RING_FILL_DIR)/fill_unheld/rtl $(WIDE_RING_FILL_DIR)/late_pop/rtl $(WIDE_RING_FILL_DIR)/held_drop/rtl
	cp $(WIDE_SRC)/rtl/*.v $(WIDE_RING_FILL_DIR)/fill_unheld/rtl/
	sed $(WIDE_FILL_UNHELD_EDIT) $(WIDE_SRC)/rtl/ring_bank.v > $(WIDE_RING_FILL_DIR)/fill_unheld/rtl/ring_bank_fill_unheld.v
	test $$(diff $(WIDE_SRC)/rtl/ring_bank.v $(WIDE_RING_FILL_DIR)/fill_unheld/rtl/ring_bank_fill_unheld.v | grep -c '^>') -eq 2 \
	  || { echo 'the fill_unheld copy of ring_bank does not differ in two lines'; exit 1; }
	sed -i 's/^    ring_bank u_ring2 (/    ring_bank_fill_unheld u_ring2 (/' $(WIDE_RING_FILL_DIR)/fill_unheld/rtl/orrville_hmb.v
	test $$(diff $(WIDE_SRC)/rtl/orrville_hmb.v $(WIDE_RING_FILL_DIR)/fill_unheld/rtl/orrville_hmb.v | grep -c '^>') -eq 1 \
	  || { echo 'ring 2 does not take the fill_unheld copy'; exit 1; }
	$(call wide_ring_copy_run,$(WIDE_RING_FILL_DIR)/fill_unheld)
	grep -m 3 'BENCH FAIL at cycle [0-9]*: lookup of .*: answered [0-9a-f]*, expected' $(WIDE_RING_FILL_DIR)/fill_unheld/ring_fill.log
	cp $(WIDE_SRC)/rtl/*.v $(WIDE_RING_FILL_DIR)/late_pop/rtl/
	sed -i $(WIDE_LATE_POP_EDIT) $(WIDE_RING_FILL_DIR)/late_pop/rtl/ring_bank.v
	test $$(diff $(WIDE_SRC)/rtl/ring_bank.v $(WIDE_RING_FILL_DIR)/late_pop/rtl/ring_bank.v | grep -c '^>') -eq 1 \
	  || { echo 'the late_pop copy of ring_bank does not differ in one line'; exit 1; }
	$(call wide_ring_copy_run,$(WIDE_RING_FILL_DIR)/late_pop)
	grep '^stride 1:' $(WIDE_RING_FILL_DIR)/late_pop/ring_fill.log
	grep -m 3 'BENCH FAIL at cycle [0-9]*: stride 1: burst at [0-9a-f]* accepted at [0-9.]* bytes a cycle' $(WIDE_RING_FILL_DIR)/late_pop/ring_fill.log
	! grep -q 'answered [0-9a-f]*, expected' $(WIDE_RING_FILL_DIR)/late_pop/ring_fill.log
	cp $(WIDE_SRC)/rtl/*.v $(WIDE_RING_FILL_DIR)/held_drop/rtl/
	sed -i $(WIDE_HELD_DROP_EDIT) $(WIDE_RING_FILL_DIR)/held_drop/rtl/ring_bank.v
	test $$(diff $(WIDE_SRC)/rtl/ring_bank.v $(WIDE_RING_FILL_DIR)/held_drop/rtl/ring_bank.v | grep -c '^>') -eq 7 \
	  || { echo 'the held_drop copy of ring_bank does not differ in seven lines'; exit 1; }
	$(call wide_ring_copy_run,$(WIDE_RING_FILL_DIR)/held_drop)
	awk '/^held bank: from cycle/ { held = 1 } /^BENCH FAIL at/ && !held { print; early = 1 } END { exit early }' \
	  $(WIDE_RING_FILL_DIR)/held_drop/ring_fill.log || { echo 'the held_drop copy failed before the held bank phase'; exit 1; }
	grep -m 1 'BENCH FAIL at cycle [0-9]*: held bank: [0-9]* fill lines lost' $(WIDE_RING_FILL_DIR)/held_drop/ring_fill.log
