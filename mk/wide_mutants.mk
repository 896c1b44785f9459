# survivor 109 of the derivative's mutant draw (rmw_take stuck at 1 in the enable of the write-through gate of
# ring_bank) changes no output of ring_bank. the mutated copy runs beside the rtl with each clock gate modelled as
# a latch and an AND and each macro cut out, and induction keeps every register, output and macro pin equal.
WIDE_MUTANT_DIR := $(WIDE_DIR)/formal/mutant
WIDE_MUTANT_FILES := formal/ring_bank_mutant.sby formal/ring_bank_mutant_check.sv formal/clock_gate_latched.v \
  formal/sram_256x128_cut.v

# $(1) mutation
define wide_mutant_copy
	rm -rf $(WIDE_MUTANT_DIR)/$(1)
	mkdir -p $(WIDE_MUTANT_DIR)/$(1)
	cp $(WIDE_SRC)/rtl/ring_bank.v $(WIDE_SRC)/rtl/mbist_collar_wide.v $(WIDE_MUTANT_FILES) $(WIDE_MUTANT_DIR)/$(1)/
	python3 formal/mutate.py $(1) $(WIDE_SRC)/rtl/ring_bank.v $(WIDE_MUTANT_DIR)/$(1)/ring_bank_mutant.v
	test $$(diff $(WIDE_SRC)/rtl/ring_bank.v $(WIDE_MUTANT_DIR)/$(1)/ring_bank_mutant.v | grep -c '^>') -eq 2 \
	  || { echo 'the ring bank copy does not differ in its name and one line'; exit 1; }
endef

# $(1) mutation; the log ends in DONE (PASS) or DONE (FAIL)
wide_mutant_run = (cd $(WIDE_MUTANT_DIR)/$(1) && TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) sby -f ring_bank_mutant.sby prove > prove.log 2>&1)

.PHONY: wide-formal-mutant wide-formal-mutant-selftest

# about 17 minutes on one core
wide-formal-mutant: $(WIDE_SRC)/stamp
	$(call wide_mutant_copy,mutant_109)
	$(call wide_mutant_run,mutant_109) || { tail -n 20 $(WIDE_MUTANT_DIR)/mutant_109/prove.log; exit 1; }
	grep 'Elapsed clock' $(WIDE_MUTANT_DIR)/mutant_109/prove.log
	grep 'DONE (PASS, rc=0)' $(WIDE_MUTANT_DIR)/mutant_109/prove.log

# the proof must fail on a copy whose write-through gate misses every request (rmw_take stuck at 0)
wide-formal-mutant-selftest: $(WIDE_SRC)/stamp
	$(call wide_mutant_copy,rmw_take_stuck_0)
	if $(call wide_mutant_run,rmw_take_stuck_0); then echo 'rmw_take_stuck_0: the proof passed'; exit 1; fi
	grep 'DONE (FAIL, rc=2)' $(WIDE_MUTANT_DIR)/rmw_take_stuck_0/prove.log
	grep -m 1 'failed assertion' $(WIDE_MUTANT_DIR)/rmw_take_stuck_0/prove.log
