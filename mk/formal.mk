FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT := 3600
DRAIN_SBY := formal/stream_table_drain.sby
DRAIN_FILES := $(DRAIN_SBY) formal/stream_table_env.sv formal/stream_table_schedule.sv formal/clock_gate_open.v

.PHONY: formal-drain formal-drain-selftest formal-drain-bmc

# a chunk slot reaches DRAINING under the scheduled lookup events
formal-drain:
	mkdir -p $(FORMAL_DIR)
	TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_DIR)/drain_cover $(DRAIN_SBY) cover > $(FORMAL_DIR)/drain_cover.log 2>&1 || { tail -n 20 $(FORMAL_DIR)/drain_cover.log; exit 1; }
	grep 'reached cover statement' $(FORMAL_DIR)/drain_cover.log

# the same cover must go unreached on a copy in which INFLIGHT never turns to DRAINING
formal-drain-selftest:
	rm -rf $(FORMAL_DIR)/no_drain
	mkdir -p $(FORMAL_DIR)/no_drain/rtl $(FORMAL_DIR)/no_drain/formal
	sed 's/: (!window_mask\[s\]\[k\] ? DRAINING : INFLIGHT)) :/: INFLIGHT) :/' rtl/stream_table.v > $(FORMAL_DIR)/no_drain/rtl/stream_table.v
	! cmp -s rtl/stream_table.v $(FORMAL_DIR)/no_drain/rtl/stream_table.v
	cp $(DRAIN_FILES) $(FORMAL_DIR)/no_drain/formal/
	cd $(FORMAL_DIR)/no_drain && if TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) sby -f -d cover $(DRAIN_SBY) cover > cover.log 2>&1; then echo 'cover reached on a copy that never drains'; exit 1; fi
	grep 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/no_drain/cover.log
	grep 'unreached cover statement' $(FORMAL_DIR)/no_drain/cover.log

# with every input free but the three environment rules, bounded search finds a slot that drains too.
# it takes about 25 minutes, so it is not part of make test.
formal-drain-bmc:
	mkdir -p $(FORMAL_DIR)
	if TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_DIR)/drain_bmc $(DRAIN_SBY) bmc > $(FORMAL_DIR)/drain_bmc.log 2>&1; \
	  then echo 'no slot drained within the depth'; exit 1; fi
	grep 'was asserted in frame' $(FORMAL_DIR)/drain_bmc.log

# every gated bank, clocked in every cycle, keeps its value after an edge at which its gate enable was low,
# proved by induction a unit at a time (formal/gate_banks.py lists the banks)
GATES_DIR := $(FORMAL_DIR)/gates
GATE_UNITS := ring_bank delta_journal read_tracker page_table stream_table cfg_regs

# $(1) folder, $(2) rtl folder; each unit's log ends in DONE (PASS) or DONE (FAIL)
define gate_proofs
	rm -rf $(1)
	python3 formal/gate_banks.py $(1) --rtl $(2)
	cd $(1) && for unit in $(GATE_UNITS); do \
	  TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) sby -f $$unit.sby > $$unit.log 2>&1 & \
	done; wait
endef

.PHONY: formal-gates formal-gates-selftest

formal-gates:
	$(call gate_proofs,$(GATES_DIR),rtl)
	status=0; for unit in $(GATE_UNITS); do \
	  grep -q 'DONE (PASS, rc=0)' $(GATES_DIR)/$$unit.log && echo "$$unit: every bank holds" \
	    || { echo "$$unit: not proved"; tail -n 5 $(GATES_DIR)/$$unit.log; status=1; }; \
	done; exit $$status

# the proof must fail on a copy whose page-table slot gates leave the reset out of their enable, and only there
formal-gates-selftest:
	rm -rf $(GATES_DIR)-selftest
	mkdir -p $(GATES_DIR)-selftest/rtl
	cp rtl/*.v $(GATES_DIR)-selftest/rtl/
	sed -i 's/wire slot_load = rst || /wire slot_load = /' $(GATES_DIR)-selftest/rtl/page_table.v
	! cmp -s rtl/page_table.v $(GATES_DIR)-selftest/rtl/page_table.v
	$(call gate_proofs,$(GATES_DIR)-selftest/jobs,$(GATES_DIR)-selftest/rtl)
	grep 'DONE (FAIL, rc=2)' $(GATES_DIR)-selftest/jobs/page_table.log
	grep -m 1 'Assert failed in page_table' $(GATES_DIR)-selftest/jobs/page_table.log
	for unit in $(filter-out page_table,$(GATE_UNITS)); do grep -q 'DONE (PASS, rc=0)' $(GATES_DIR)-selftest/jobs/$$unit.log \
	  || { echo "$$unit failed on the copy"; exit 1; }; done

# release 1.1 mutant 103 (victim_hot[0] stuck at 1 in the enable of the age gate of stream 0) changes no output of
# stream_table, proved by induction on a mutated copy run beside the RTL, each clock gate modelled as a latch and an AND
MUTANT_DIR := $(FORMAL_DIR)/mutant
MUTANT_FILES := formal/stream_table_mutant.sby formal/stream_table_mutant_check.sv formal/clock_gate_latched.v

# $(1) mutation
define mutant_copy
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)
	cp rtl/stream_table.v $(MUTANT_FILES) $(MUTANT_DIR)/$(1)/
	python3 formal/mutate.py $(1) rtl/stream_table.v $(MUTANT_DIR)/$(1)/stream_table_mutant.v
endef

# $(1) mutation, $(2) task; the log ends in DONE (PASS) or DONE (FAIL)
mutant_run = (cd $(MUTANT_DIR)/$(1) && TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) sby -f stream_table_mutant.sby $(2) > $(2).log 2>&1)

.PHONY: formal-mutant formal-mutant-selftest

formal-mutant:
	$(call mutant_copy,mutant_103)
	$(call mutant_run,mutant_103,prove) || { tail -n 20 $(MUTANT_DIR)/mutant_103/prove.log; exit 1; }
	grep 'Elapsed clock' $(MUTANT_DIR)/mutant_103/prove.log
	grep 'DONE (PASS, rc=0)' $(MUTANT_DIR)/mutant_103/prove.log

# the script refuses a text that it finds twice or not at all, and the proof fails on two copies whose gate
# enables miss a load: the age gate of stream 0, and the base gate of stream 3 (release 1.1 mutant 95, which
# the bench catches). the second copy must also show an output that differs.
formal-mutant-selftest:
	mkdir -p $(MUTANT_DIR)
	rm -f $(MUTANT_DIR)/unused.v
	sed '/wire age_load = /p' rtl/stream_table.v > $(MUTANT_DIR)/twice.v
	! python3 formal/mutate.py mutant_103 $(MUTANT_DIR)/twice.v $(MUTANT_DIR)/unused.v 2> $(MUTANT_DIR)/twice.txt
	grep 'occurs 2 times' $(MUTANT_DIR)/twice.txt
	sed '/wire age_load = /d' rtl/stream_table.v > $(MUTANT_DIR)/absent.v
	! python3 formal/mutate.py mutant_103 $(MUTANT_DIR)/absent.v $(MUTANT_DIR)/unused.v 2> $(MUTANT_DIR)/absent.txt
	grep 'occurs 0 times' $(MUTANT_DIR)/absent.txt
	test ! -e $(MUTANT_DIR)/unused.v
	$(call mutant_copy,age_load_stuck_0)
	$(call mutant_copy,base_load_stuck_0)
	$(call mutant_run,age_load_stuck_0,prove) & $(call mutant_run,base_load_stuck_0,prove) & wait
	for mutation in age_load_stuck_0 base_load_stuck_0; do \
	  grep 'DONE (FAIL, rc=2)' $(MUTANT_DIR)/$$mutation/prove.log && grep -m 1 'Assert failed in' $(MUTANT_DIR)/$$mutation/prove.log \
	    || { echo "$$mutation: the proof did not fail"; tail -n 5 $(MUTANT_DIR)/$$mutation/prove.log; exit 1; }; \
	done
	if $(call mutant_run,base_load_stuck_0,outputs); then echo 'base_load_stuck_0: no output differs'; exit 1; fi
	grep 'DONE (FAIL, rc=2)' $(MUTANT_DIR)/base_load_stuck_0/outputs.log
	grep -m 1 'Assert failed in' $(MUTANT_DIR)/base_load_stuck_0/outputs.log

# release 1.1 mutant 15 (bit 3 of the reset value of scan_offset[0] inverted) changes no output of stream_table.
# the copies differ in that entry from reset until the next edge, so the induction leaves it out of the registers
# asserted equal and asserts instead that candidate_active is low while it differs.
MUTANT_15_FILES := formal/stream_table_mutant_15.sby formal/stream_table_mutant_15_check.sv formal/clock_gate_latched.v

# $(1) folder, $(2) mutation, $(3) source of both copies
define mutant_15_copy
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)
	cp $(3) $(MUTANT_DIR)/$(1)/stream_table.v
	cp $(MUTANT_15_FILES) $(MUTANT_DIR)/$(1)/
	python3 formal/mutate.py $(2) $(3) $(MUTANT_DIR)/$(1)/stream_table_mutant.v
endef

mutant_15_run = (cd $(MUTANT_DIR)/$(1) && TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) sby -f stream_table_mutant_15.sby $(2) > $(2).log 2>&1)

.PHONY: formal-mutant-15 formal-mutant-15-selftest

formal-mutant-15:
	$(call mutant_15_copy,mutant_15,mutant_15,rtl/stream_table.v)
	$(call mutant_15_run,mutant_15,prove) || { tail -n 20 $(MUTANT_DIR)/mutant_15/prove.log; exit 1; }
	grep 'Elapsed clock' $(MUTANT_DIR)/mutant_15/prove.log
	grep 'DONE (PASS, rc=0)' $(MUTANT_DIR)/mutant_15/prove.log

# the script refuses the reset line found twice or not at all. the proof must fail on a copy whose reset value
# of pf_chunk_q differs, where the outputs task must also show pf_chunk differ, and on the mutant when both
# copies leave candidate_active out of the reset.
formal-mutant-15-selftest:
	mkdir -p $(MUTANT_DIR)
	rm -f $(MUTANT_DIR)/unused.v
	sed "/scan_offset\[i\] <= 5'd0;/p" rtl/stream_table.v > $(MUTANT_DIR)/twice_15.v
	! python3 formal/mutate.py mutant_15 $(MUTANT_DIR)/twice_15.v $(MUTANT_DIR)/unused.v 2> $(MUTANT_DIR)/twice_15.txt
	grep 'occurs 2 times' $(MUTANT_DIR)/twice_15.txt
	sed "/scan_offset\[i\] <= 5'd0;/d" rtl/stream_table.v > $(MUTANT_DIR)/absent_15.v
	! python3 formal/mutate.py mutant_15 $(MUTANT_DIR)/absent_15.v $(MUTANT_DIR)/unused.v 2> $(MUTANT_DIR)/absent_15.txt
	grep 'occurs 0 times' $(MUTANT_DIR)/absent_15.txt
	test ! -e $(MUTANT_DIR)/unused.v
	sed "/candidate_active <= 1'b0;/d" rtl/stream_table.v > $(MUTANT_DIR)/candidate_held.v
	test $$(diff rtl/stream_table.v $(MUTANT_DIR)/candidate_held.v | grep -c '^<') -eq 1
	$(call mutant_15_copy,pf_chunk_reset,pf_chunk_reset,rtl/stream_table.v)
	$(call mutant_15_copy,candidate_held,mutant_15,$(MUTANT_DIR)/candidate_held.v)
	$(call mutant_15_run,pf_chunk_reset,prove) & $(call mutant_15_run,candidate_held,prove) & wait
	for copy in pf_chunk_reset candidate_held; do \
	  grep 'DONE (FAIL, rc=2)' $(MUTANT_DIR)/$$copy/prove.log && grep -m 1 'Assert failed in' $(MUTANT_DIR)/$$copy/prove.log \
	    || { echo "$$copy: the proof did not fail"; tail -n 5 $(MUTANT_DIR)/$$copy/prove.log; exit 1; }; \
	done
	if $(call mutant_15_run,pf_chunk_reset,outputs); then echo 'pf_chunk_reset: no output differs'; exit 1; fi
	grep 'DONE (FAIL, rc=2)' $(MUTANT_DIR)/pf_chunk_reset/outputs.log
	grep -m 1 'Assert failed in' $(MUTANT_DIR)/pf_chunk_reset/outputs.log
