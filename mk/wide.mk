# level orrville_hmb_wide: release 1.5's patched rtl and bench in $(ECO_SRC), with the derivative's own rtl files
# taking the place of the base's and its bench patch applied after eco/bench.patch and the port cases, which come
# with that copy, in a build folder of its own
WIDE_DIR := build/wide
WIDE_SRC := $(WIDE_DIR)/src
WIDE_RTL := $(sort $(wildcard wide/rtl/*.v))
WIDE_MODELS := $(sort $(wildcard wide/tb/*.v))
WIDE_PATCHES := $(wildcard wide/bench.patch)
WIDE_CONFIG := signoff/orrville_hmb_wide.toml

.PHONY: wide-sources

wide-sources: $(WIDE_SRC)/stamp

# the bench patch must apply with no fuzz and no rejected hunk
$(WIDE_SRC)/stamp: $(ECO_SRC)/stamp $(call content,wide-sources,$(WIDE_RTL) $(WIDE_MODELS) $(WIDE_PATCHES))
	rm -rf $(WIDE_SRC)
	mkdir -p $(WIDE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(WIDE_SRC)/
	ln -s $(CURDIR)/flow $(WIDE_SRC)/flow
	$(if $(WIDE_RTL),cp $(WIDE_RTL) $(WIDE_SRC)/rtl/)
	$(if $(WIDE_MODELS),cp $(WIDE_MODELS) $(WIDE_SRC)/tb/)
	for patch in $(WIDE_PATCHES); do \
	  patch -p1 -F 0 -N --no-backup-if-mismatch -r - -d $(WIDE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

# the gate hold proofs of every unit in $(GATE_UNITS) on the derivative's rtl, four at a time
WIDE_GATES_DIR := $(WIDE_DIR)/formal/gates
WIDE_FORMAL_JOBS ?= 4

# $(1) folder, $(2) rtl folder; each unit's log ends in DONE (PASS) or DONE (FAIL)
define wide_gate_proofs
	rm -rf $(1)
	python3 formal/gate_banks.py $(1) --rtl $(2) --wide
	cd $(1) && printf '%s\n' $(GATE_UNITS) | xargs -P $(WIDE_FORMAL_JOBS) -I UNIT \
	  sh -c 'TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) sby -f UNIT.sby > UNIT.log 2>&1' || true
endef

.PHONY: wide-formal-gates wide-formal-gates-selftest

wide-formal-gates: $(WIDE_SRC)/stamp
	$(call wide_gate_proofs,$(WIDE_GATES_DIR),$(WIDE_SRC)/rtl)
	status=0; for unit in $(GATE_UNITS); do \
	  grep -q 'DONE (PASS, rc=0)' $(WIDE_GATES_DIR)/$$unit.log && echo "$$unit: every bank holds" \
	    || { echo "$$unit: not proved"; tail -n 5 $(WIDE_GATES_DIR)/$$unit.log; status=1; }; \
	done; exit $$status

# the proof must fail on a copy whose ring port gates leave the fill offer out of their enable, and only there
wide-formal-gates-selftest: $(WIDE_SRC)/stamp
	rm -rf $(WIDE_GATES_DIR)-selftest
	mkdir -p $(WIDE_GATES_DIR)-selftest/rtl
	cp $(WIDE_SRC)/rtl/*.v $(WIDE_GATES_DIR)-selftest/rtl/
	sed -i 's/|| port_merge || fill_offer\[m\];/|| port_merge;/' $(WIDE_GATES_DIR)-selftest/rtl/ring_bank.v
	test $$(diff $(WIDE_SRC)/rtl/ring_bank.v $(WIDE_GATES_DIR)-selftest/rtl/ring_bank.v | grep -c '^>') -eq 1 \
	  || { echo 'the ring bank copy does not differ in one line'; exit 1; }
	$(call wide_gate_proofs,$(WIDE_GATES_DIR)-selftest/jobs,$(WIDE_GATES_DIR)-selftest/rtl)
	grep 'DONE (FAIL, rc=2)' $(WIDE_GATES_DIR)-selftest/jobs/ring_bank.log
	grep -m 1 'Assert failed in ring_bank' $(WIDE_GATES_DIR)-selftest/jobs/ring_bank.log
	for unit in $(filter-out ring_bank,$(GATE_UNITS)); do grep -q 'DONE (PASS, rc=0)' $(WIDE_GATES_DIR)-selftest/jobs/$$unit.log \
	  || { echo "$$unit failed on the copy"; exit 1; }; done

# the early sign-off run on the synthesized netlist, for CI, where the derivative's layout is not built
.PHONY: wide-early-netlist

wide-early-netlist: $(WIDE_DIR)/synth/orrville_hmb.v
	signoff run $(WIDE_CONFIG) -j $(SIGNOFF_CORES) --early $(WIDE_DIR)/synth/orrville_hmb.v --out build/signoff-early-wide-netlist
