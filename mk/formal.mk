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
