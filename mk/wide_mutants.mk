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

# a fill line leaves the buffer of ring_bank only in or after the cycle that issues its macro write, the write is on
# its bank's port at the next edge, and a chunk's done event follows the writes of all lines pushed before its last
# line. one pushed line, picked freely, is followed through the unit with every input free but the first reset and
# the tracker's room rule, and induction closes on invariants of the buffer.
WIDE_POP_DIR := $(WIDE_DIR)/formal/pop
WIDE_POP_FILES := formal/ring_bank_pop.sby formal/ring_bank_pop_check.sv formal/clock_gate_open.v \
  formal/sram_256x128_free.v
WIDE_POP_PROPERTIES := pop_after_write port_write macro_write done_line done_after_write

# the self-test's copies: a line leaves as soon as its pointer offers it, and a lookup read no longer holds a fill
# write off the port
WIDE_POP_EARLY_EDIT := s/(f_written\[pop_index\] || writing\[pop_index\]);/(f_written[pop_index] || fill_entry[line_bank[pop_index]][pop_index]);/
WIDE_POP_READ_EDIT := s/busy\[i\] = (rd_valid && (rd_bank == i\[0\])) || (up_valid/busy[i] = (up_valid/

# $(1) copy
define wide_pop_copy
	rm -rf $(WIDE_POP_DIR)/$(1)
	mkdir -p $(WIDE_POP_DIR)/$(1)
	cp $(WIDE_SRC)/rtl/ring_bank.v $(WIDE_SRC)/rtl/mbist_collar_wide.v $(WIDE_POP_FILES) $(WIDE_POP_DIR)/$(1)/
endef

# $(1) copy, $(2) task; the log ends in DONE (PASS) or DONE (FAIL)
wide_pop_run = (cd $(WIDE_POP_DIR)/$(1) && TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) sby -f ring_bank_pop.sby $(2) > $(2).log 2>&1)

# $(1) copy, $(2) sed edit, $(3) assertion that must fail
define wide_pop_damaged
	$(call wide_pop_copy,$(1))
	sed -i '$(2)' $(WIDE_POP_DIR)/$(1)/ring_bank.v
	test $$(diff $(WIDE_SRC)/rtl/ring_bank.v $(WIDE_POP_DIR)/$(1)/ring_bank.v | grep -c '^>') -eq 1 \
	  || { echo '$(1): the ring bank copy does not differ in one line'; exit 1; }
	if $(call wide_pop_run,$(1),prove); then echo '$(1): the proof passed'; exit 1; fi
	grep 'DONE (FAIL, rc=2)' $(WIDE_POP_DIR)/$(1)/prove.log
	grep -F 'failed assertion ring_bank.\check.$(3) ' $(WIDE_POP_DIR)/$(1)/prove.log
	grep -m 1 'Assert failed in ring_bank' $(WIDE_POP_DIR)/$(1)/prove.log
	grep 'basecase: .*Checking assertions in step' $(WIDE_POP_DIR)/$(1)/prove.log | tail -n 1
endef

.PHONY: wide-formal-pop wide-formal-pop-selftest

# about a minute on one core for the proof, and seconds for the cover
wide-formal-pop: $(WIDE_SRC)/stamp
	$(call wide_pop_copy,rtl)
	$(call wide_pop_run,rtl,prove) || { tail -n 20 $(WIDE_POP_DIR)/rtl/prove.log; exit 1; }
	for name in $(WIDE_POP_PROPERTIES); do \
	  grep -q "yosys-smt2-assert [0-9]* check.$$name$$" $(WIDE_POP_DIR)/rtl/ring_bank_pop_prove/model/design_smt2.smt2 \
	    || { echo "$$name is not in the model"; exit 1; }; \
	done
	grep 'Elapsed clock' $(WIDE_POP_DIR)/rtl/prove.log
	grep 'DONE (PASS, rc=0)' $(WIDE_POP_DIR)/rtl/prove.log
	$(call wide_pop_run,rtl,cover) || { tail -n 20 $(WIDE_POP_DIR)/rtl/cover.log; exit 1; }
	grep 'summary: *reached cover statement' $(WIDE_POP_DIR)/rtl/cover.log
	grep 'DONE (PASS, rc=0)' $(WIDE_POP_DIR)/rtl/cover.log

# the proof must fail on each damaged copy, at a reachable step and on the assertion named
wide-formal-pop-selftest: $(WIDE_SRC)/stamp
	$(call wide_pop_damaged,early_pop,$(WIDE_POP_EARLY_EDIT),pop_after_write)
	$(call wide_pop_damaged,read_over_fill,$(WIDE_POP_READ_EDIT),port_write)
